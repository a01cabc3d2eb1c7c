# PATHS BY CLASS OF LEVEL tpf_e0
# The enables of revision E's new clock gates, and the registers behind them.
set classes {
  "descriptor gate enable"   {u_regs.u_desc_gate.u_icg}
  "read data gate enable"    {u_regs.u_read_gate.u_icg}
  "counter gate enables"     {u_regs.g_counter*.u_upper_gate.u_icg}
  "entry valid gate enable"  {u_stream_pred.u_valid_gate.u_icg}
  "epoch gate enable"        {u_stream_pred.u_epoch_gate.u_icg}
  "victim gate enables"      {u_dup_filter.g_victim*.u_victim_gate.u_icg}
  "line valid gate enables"  {u_stage_tags.g_valid*.u_valid_gate.u_icg}
  "age gate enables"         {u_issue_queue.*age_gate.u_icg}
  "counters"                 {u_regs.counter*}
  "age matrix"               {u_issue_queue.older*}
  "line valid"               {u_stage_tags.line_valid*}
}
