1i /* Written by flow/icg_liberty.sed from the kit's Liberty: the clock gates' first clock-to-output fall arc without its when condition. */
/timing_type : combinational_fall;/{
n
/when : "(ENA) + (!ENA \* SE)";/d
}
