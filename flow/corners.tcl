# ============================================================================
# corners.tcl  Slow and fast timing views for the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# The slow corner reads the run-time copies of the SS Liberty, the fast one the
# kit's FF Liberty in place. SIMPLE RVT has two FF releases, and the older one
# is named, as for SS. The macros have only a typical view, which stands in at
# both corners.
proc corner_liberty_files {corner} {
    global platform kit macros
    set files {}
    foreach vt $::env(FLOW_VTS) {
        if {$corner eq "slow"} {
            lappend files {*}[lsort [glob $kit/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib]]
        } else {
            foreach name {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
                lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_FF_nldm] $name]
            }
        }
    }
    foreach macro $macros {
        lappend files $kit/$macro.lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# Both corners in one session, for repair
# ----------------------------------------------------------------------------
proc read_corner_liberty {} {
    global platform
    suppress_message STA 1212
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
    source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# One corner alone, for the timing views
# ----------------------------------------------------------------------------
proc read_single_corner {corner} {
    global platform
    suppress_message STA 1212
    foreach lib [corner_liberty_files $corner] {
        read_liberty $lib
    }
    source $platform/setRC.tcl
}
