# ASAP7 KIT

set kit_platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_platform/lib/NLDM
set kit_vts {L R}                         ;# LVT and RVT; SLVT stays out of the flow

# kit_liberty CORNER: Liberty files of the LVT and RVT cells at corner SS, FF or TT
proc kit_liberty {corner} {
  set files {}
  foreach vt $::kit_vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [glob -nocomplain $::kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
      set found [lsort [lsearch -all -inline -not $found *_250407.*]]
      if {[llength $found] != 1} {
        error "kit_liberty: expected one $group ${vt}VT $corner library, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}

# kit_lef: technology LEF first, then the cell LEF of each threshold
proc kit_lef {} {
  set files [list $::kit_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::kit_vts {
    lappend files $::kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# kit_read_lef ?EXTRA?: kit LEF, then the LEF files of macros or hardened blocks
proc kit_read_lef {{extra {}}} {
  foreach file [concat [kit_lef] $extra] {
    read_lef $file
  }
}

# kit_read_liberty CORNERS ?EXTRA?: Liberty of each corner; EXTRA is a dict of corner to further files
proc kit_read_liberty {corners {extra {}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [kit_liberty $corner]
    if {[dict exists $extra $corner]} {
      lappend files {*}[dict get $extra $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# kit_set_rc: layer, via and wire values of the platform for estimated parasitics
proc kit_set_rc {} {
  source $::kit_platform/setRC.tcl
}

# kit_make_tracks: routing tracks of the platform, M2 with its multiple offsets
proc kit_make_tracks {} {
  source $::kit_platform/openRoad/make_tracks.tcl
}

# kit_dont_use: cells kept out of placement and repair (the smallest drives, scan twins, clock gates, flops without a scan twin)
proc kit_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*}]
}
