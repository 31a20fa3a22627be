// ============================================================================
// txu_hit_latency_bind.sv : hit latency checker on the top
// ============================================================================

// The partition's port nets keep their names in every netlist
bind bayfield_txu txu_hit_latency_check u_hit_latency_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .filter_valid       (filter_valid),
  .filter_ready       (filter_ready),
  .fill_valid         (fill_valid),
  .issue_valid        (u_front.issue_valid),
  .issue_lookup_valid (u_front.issue_lookup_valid),
  .issue_entry        (u_front.issue_entry),
  .alloc_valid        (u_front.alloc_valid),
  .alloc_entry        (u_front.alloc_entry)
);
