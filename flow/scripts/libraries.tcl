# Kit views

set platform_dir $::env(PLATFORM_DIR)
set nldm_dir $platform_dir/lib/NLDM

# Pick one corner's Liberty files for the given threshold flavours
proc corner_libraries {corner flavours} {
  global nldm_dir
  set files {}
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # Take the oldest release where the kit has two, as the stock flow does
      lappend files [lindex [lsort [glob $nldm_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

# Corner names of the kit
array set corner_code {slow SS typical TT fast FF}

# Standard cells by flavour
# RVT carries the flops, clock gates and clock buffers, LVT the logic and SLVT the fastest paths.
set cell_flavours {RVT LVT SLVT}
set cell_suffix(RVT) R
set cell_suffix(LVT) L
set cell_suffix(SLVT) SL

# Technology and cell abstracts
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# SRAM macros, typical views only
set macro_names {fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap name $macro_names { file join $platform_dir lef $name.lef }]
set macro_libs [lmap name $macro_names { file join $nldm_dir $name.lib }]
