# ============================================================================
# views.tcl : ASAP7 cell and bank SRAM views
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Corners by the kit's names: SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
proc library_files {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    foreach family {AO OA SIMPLE INVBUF} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
  }
  return $files
}

# The kit's Liberty has output timing groups that the timer ignores
suppress_message STA 1212

proc read_timing_views {corners} {
  global lib_dir
  if {[llength $corners] == 1} {
    foreach file [library_files [lindex $corners 0]] { read_liberty $file }
    read_liberty $lib_dir/fakeram_256x128.lib
    return
  }

  # The timer takes a library name once, so each corner past the first
  # reads a copy of the SRAM's single view under a name of its own
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [library_files $corner] { read_liberty -corner $corner $file }
    set file $lib_dir/fakeram_256x128.lib
    if {$corner ne [lindex $corners 0]} {
      set source [open $file]
      set text [read $source]
      close $source
      set copy [file tempfile file /tmp/fakeram_256x128_$corner.lib]
      puts $copy [regsub {library\s*\(\s*fakeram_256x128\s*\)} $text "library (fakeram_256x128_$corner)"]
      close $copy
    }
    read_liberty -corner $corner $file
  }
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# The flow's list: small and weak cells, scan flops and clock gates (placed
# by script only), and DFFHQx4, which has no scan twin
proc set_cell_choice {} {
  foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells -quiet */$pattern] }
}

# Wire estimates of the platform, with clock wires on M5
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
