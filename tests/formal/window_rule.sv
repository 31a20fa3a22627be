// ============================================================================
// window_rule.sv : group size rule of a merged window
// ============================================================================

package window_rule;

  // A fetch leader in slot s whose size has bit 1 set has another such
  // leader in its group. Such a size is at least 2, and the merger counts
  // the leaders of a line, so its windows pass.
  function automatic logic paired(input logic [15:0] leader, input logic [63:0] group,
                                  input logic [63:0] size, input int s);
    logic partner;
    partner = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (t != s)
        partner = partner | (leader[t] & size[4*t+1] & (group[4*t +: 4] == group[4*s +: 4]));
    end
    return !(leader[s] && size[4*s+1]) || partner;
  endfunction

endpackage
