set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Liberty comes from the unpacked copies that make keeps in the build
# folder, so that every tool reads the same files.
set lib_cache $::env(LIB_CACHE)

# VT FLAVOURS
# The first flavour gives the flops, ties and ABC's buffers.
set vt_flavours {L SL R}
array set vt_name {L LVT SL SLVT R RVT}

# LIBERTY BY CORNER
proc platform_libs {corner flavours} {
  global lib_cache vt_name
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [glob $lib_cache/asap7sc7p5t_${group}_$vt_name($vt)_${tag}_nldm_*.lib]
    }
  }
  return $files
}

# MACRO VIEWS
# The fakeram views carry one corner only.
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Fractional-drive logic cells are allowed, unlike in the platform's own
# list. Each group below stays out of mapping and repair for its reason.
set dont_use_cells {}

# Every flop must have a scan twin for the scan map. Flops with Q alone, with
# asynchronous set and reset, or on the falling edge have none there, and
# the scan flops themselves come only from that map.
lappend dont_use_cells SDF* DFFHQx4* DFFLQ* DFFASRHQN*

# Clock gates come only from the RTL's wrapper, and the tree step sizes them.
lappend dont_use_cells ICG*

# Full scan leaves no storage outside the chains, so latches stay out too.
lappend dont_use_cells DHL* DLL*

# The delay cells are for hold repair, which frees them for its own passes.
lappend dont_use_cells HB*xp67_ASAP7*

# Each of these has the area of a stronger cell of the same function, so it
# could only slow its path.
lappend dont_use_cells INVxp33_ASAP7* INVxp67_ASAP7* NAND2xp33_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7*
lappend dont_use_cells AOI21xp33_ASAP7* OAI21xp33_ASAP7* AOI22xp33_ASAP7* OAI22xp33_ASAP7*

set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t
