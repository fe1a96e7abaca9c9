# ------------------------------------------------------------------
# unit_in_limit.tcl    clock limits with a unit the report must reject
# ------------------------------------------------------------------
set insertion_limit_ns      2.7ns
set macro_lead_min_ns       0.84
set macro_lead_max_ns       5.13
set macro_lead_fast_min_ns  0.35
set macro_lead_fast_max_ns  1.86
