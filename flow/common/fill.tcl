# FILL CELLS
# The placer fills a gap only with cells of its neighbours' implant
# (DPL-0050), and synthesis gives the multipliers' tree adders SLVT, so each
# flavour has its own decaps and fillers. Gap fill after an ECO takes plain
# fillers alone.
set fill_cells {}
set gap_fill_cells {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  lappend gap_fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
