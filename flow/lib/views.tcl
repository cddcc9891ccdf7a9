# ============================================================================
# views.tcl : ASAP7 views and wire values for each layout stage
# ============================================================================

# LEF and Liberty for each {flavour {kinds}}, flavours L, SL or R, at each
# of the corners SS, TT and FF named. Several corners become timing corners
# of the same names in lower case.
proc read_asap7_views {libraries {corners SS}} {
  set platform $::env(PLATFORM_DIR)
  set names    {L LVT SL SLVT R RVT}
  set dates    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {flavour kinds} [concat {*}$libraries] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner [string tolower $corner]]
    }
    foreach {flavour kinds} [concat {*}$libraries] {
      set vt [dict get $names $flavour]
      foreach kind $kinds {
        set stem $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_[dict get $dates $kind]
        read_liberty {*}$scene [lindex [glob $stem.lib*] 0]
      }
    }
  }
}

# The platform's layer values. Clock wires are estimated on M5 (19 ohm/um),
# where the tree is routed, in place of the platform's 51 ohm/um.
proc set_asap7_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
