/^Metal [0-9]+ / { table = $0 }

# M6 raised, outside M2 to M5
table == "Metal 6 OVER 5" && NF == 4 && $1 ~ /^[0-9.]+$/ && !m6_done {
  $2 = sprintf("%.6g", $2 * 1.10)
  m6_done = 1
}

# M3 raised 5% instead of 10%
table ~ /^Metal 3 / && table !~ /RESOVER/ && NF == 4 && $1 ~ /^[0-9.]+$/ {
  $2 = sprintf("%.6g", $2 * 1.05 / 1.10)
  $3 = sprintf("%.6g", $3 * 1.05 / 1.10)
}

{ print }
