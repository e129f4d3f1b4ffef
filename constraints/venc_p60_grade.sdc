# VENC 1080p60 grade: the settings that differ from the 1080p50 grade

# Core clock at 135 MHz in func and bist; shift stays at 40 ns
set venc_core_period 7.407

# Functional budget of the scan and BIST ports, which the specification budgets only in shift. In func and bist,
# scan_in reaches only scan inputs whose enable is held low, scan_out is held low, and bist_done and bist_fail are
# levels, so the budget only bounds these paths and gives them hold repair. At 4.35 ns, the 1080p50 grade's half
# period, the scan input that enters a fabric-clock flop at the north edge misses its one-period crossing bound by
# 1.0 ns at 7.407 ns (run record "1080p60 grade: the released layout at 7.407 ns"). 3.0 ns, two fifths of the
# period, is the grade's budget; a chip times these pins with the grade's own views.
set venc_test_budget 3.0
