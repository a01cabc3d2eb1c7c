# PATHS BY CLASS OF LEVEL tpf_d0
# The endpoints of revision D's new logic and of the paths that the 2 x 2 bank stack stretches.
set classes {
  "pair select"          {u_stage_banks.read_pair*}
  "bank data (D4)"       {u_stage_banks.g_half*.read_data*}
  "response (D5)"        {u_demand.dmd_rsp_data*}
  "demand compare (D2)"  {u_demand.d2_*}
  "prefetch compare (F3)" {u_dup_filter.f3_*}
  "line valid"           {u_stage_tags.line_valid*}
  "fill buffer"          {u_fill.g_entry*.data*}
}
