# Cells by kind from a synthesis cell count

$3 ~ /_ASAP7_75t_/ {
  count = $1
  area = $2
  cell = $3
  total += count
  total_area += area
  vt = cell
  sub(/.*_ASAP7_75t_/, "", vt)
  by_vt[vt] += count
  if (cell ~ /^(DFF|SDF)/) flops += count
  else if (cell ~ /^ICG/) gates += count
  else if (cell ~ /^FA/) full_adders += count
  else if (cell ~ /^HA/) half_adders += count
  else if (cell ~ /^(BUF|INV)/) buffers += count
}

$1 ~ /^[0-9]+$/ && NF == 3 && $3 != "cells" && $3 !~ /_ASAP7_75t_/ {
  macros[$3] += $1
}

END {
  printf "cells\t%d\n", total
  printf "area_um2\t%.1f\n", total_area
  printf "flops\t%d\n", flops
  printf "clock_gates\t%d\n", gates
  printf "full_adders\t%d\n", full_adders
  printf "half_adders\t%d\n", half_adders
  printf "buffers_inverters\t%d\n", buffers
  printf "other_logic\t%d\n", total - flops - gates - full_adders - half_adders - buffers
  for (vt in by_vt) printf "vt_%s_pct\t%.1f\n", vt, 100.0 * by_vt[vt] / total
  for (name in macros) printf "macro_%s\t%d\n", name, macros[name]
}
