# ============================================================================
# kit.tcl  ASAP7 views for the OpenROAD stages
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set kit      $::env(KIT_DIR)
set macros   {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

# ----------------------------------------------------------------------------
# Physical views, for the stage that starts from the netlist
# ----------------------------------------------------------------------------
proc read_kit_lef {} {
    global platform macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VTS) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# ----------------------------------------------------------------------------
# Slow corner timing views and wire parasitics
# ----------------------------------------------------------------------------
# The macros have only a typical view, which stands in at the slow corner.
proc read_kit_liberty {} {
    global platform kit macros
    suppress_message STA 1212
    foreach vt $::env(FLOW_VTS) {
        foreach lib [glob $kit/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib] {
            read_liberty $lib
        }
    }
    foreach macro $macros {
        read_liberty $kit/$macro.lib
    }
    source $platform/setRC.tcl
}
