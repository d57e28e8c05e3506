# no first line naming the script
1d

# the flow's scan flops left usable
/^SDF\*$/d

# a swap target banned
$a\
OAI221xp5_ASAP7_75t_L
