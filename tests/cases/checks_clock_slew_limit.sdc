# ============================================================================
# checks_clock_slew_limit.sdc  Clock-path slew limit no tree can meet
# ============================================================================
# Read after a mode's SDC by scripts/implementation_report.py --extra-sdc, as
# a bad input for the clock-path slew check. Units are ps.
set_max_transition -clock_path 5 [all_clocks]
