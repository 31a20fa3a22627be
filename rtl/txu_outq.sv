// ============================================================================
// txu_outq.sv : output queue of sixteen beat entries
// ============================================================================

module txu_outq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          alloc_valid,
  input  logic [3:0]    alloc_entry,
  input  logic [127:0]  alloc_weight,
  input  logic [15:0]   alloc_half,
  input  logic [15:0]   alloc_fetch,
  input  logic          alloc_last,

  input  logic [7:0]    write_entry,
  input  logic [31:0]   write_slots,
  input  logic [1023:0] write_texel,
  output logic [255:0]  entry_half,

  output logic          filter_valid,
  input  logic          filter_ready,
  output logic [639:0]  filter_data,
  output logic          filter_last,
  output logic          entry_free
);

  localparam int ENTRIES = 16;
  localparam int SLOTS   = 16;

  logic [ENTRIES-1:0]        entry_alloc;
  logic [ENTRIES-1:0]        entry_leave;
  logic [ENTRIES-1:0]        entry_used;
  logic [ENTRIES-1:0]        entry_complete;
  logic [ENTRIES-1:0][15:0]  entry_written;
  logic [ENTRIES-1:0][15:0]  entry_set0;
  logic [ENTRIES-1:0][15:0]  entry_set1;
  logic [ENTRIES-1:0][15:0]  entry_fetch;
  logic [ENTRIES-1:0][15:0]  entry_halves;
  logic [ENTRIES-1:0][127:0] entry_weight;
  logic [ENTRIES-1:0]        entry_last;
  logic [ENTRIES-1:0][511:0] entry_texel;
  logic                      head_ready;
  logic                      load;
  logic [639:0]              head_data;
  logic                      head_last;
  logic                      output_clk;

  // The head and its copies in g_read are equal registers, and synthesis
  // would share their readers out among them. Each is marked to keep its
  // own readers. The next head is kept as one net, so that its logic is not
  // copied into every slot along with them.
  (* dont_touch = "true" *) logic [ENTRIES-1:0] head;
  (* keep = "true" *)       logic [ENTRIES-1:0] head_next;

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         record_clk;
    logic [127:0] weight;
    logic [15:0]  halves;
    logic [15:0]  fetch;
    logic         last;

    assign entry_alloc[entry] = alloc_valid && alloc_entry == 4'(entry);
    assign entry_set0[entry]  = write_entry[3:0] == 4'(entry) ? write_slots[15:0]  : 16'h0000;
    assign entry_set1[entry]  = write_entry[7:4] == 4'(entry) ? write_slots[31:16] : 16'h0000;

    // Allocation record
    txu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (entry_alloc[entry]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      weight <= alloc_weight;
      halves <= alloc_half;
      fetch  <= alloc_fetch;
      last   <= alloc_last;
    end

    assign entry_weight[entry] = weight;
    assign entry_halves[entry] = halves;
    assign entry_fetch[entry]  = fetch;
    assign entry_last[entry]   = last;

    // Texels, one gate per slot
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] texel;

      txu_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (entry_set0[entry][slot] || entry_set1[entry][slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        texel <= ({32{entry_set0[entry][slot]}} & write_texel[32*slot +: 32]) |
                 ({32{entry_set1[entry][slot]}} & write_texel[512 + 32*slot +: 32]);

      assign entry_texel[entry][32*slot +: 32] = texel;
    end
  end

  assign entry_half = entry_halves;

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The complete bit includes this cycle's writes, so a beat finished at
  // edge 5 can leave at edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used     <= '0;
      entry_complete <= '0;
      entry_written  <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_alloc[entry]) begin
          entry_used[entry]     <= 1'b1;
          entry_complete[entry] <= alloc_fetch == 16'h0000;
          entry_written[entry]  <= '0;
        end else if (entry_leave[entry]) begin
          entry_used[entry]     <= 1'b0;
          entry_complete[entry] <= 1'b0;
        end else begin
          entry_written[entry]  <= entry_written[entry] | entry_set0[entry] | entry_set1[entry];
          entry_complete[entry] <= entry_used[entry] &&
                                   &(entry_written[entry] | entry_set0[entry] | entry_set1[entry] | ~entry_fetch[entry]);
        end
      end
    end
  end

  // ==========================================================================
  // Head to the output register
  // ==========================================================================

  assign head_ready  = |(head & entry_complete);
  assign load        = head_ready && (!filter_valid || filter_ready);
  assign entry_leave = load ? head : '0;
  assign head_next   = !rst_n ? ENTRIES'(1) : load ? {head[ENTRIES-2:0], head[ENTRIES-1]} : head;

  always_comb begin
    head_last = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head[entry])
        head_last = head_last | entry_last[entry];
    end
  end

  // Read multiplexers, one slot each
  // Each slot reads through its own copy of the head, so that no select
  // net runs across the queue. The copies load the next head, reset
  // included, which keeps the reset and the load enable off their pins.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_read
    (* dont_touch = "true" *) logic [ENTRIES-1:0] select;
    logic [39:0] data;

    always_ff @(posedge clk)
      select <= head_next;

    // Slots outside the fetch mask leave with texel 0
    always_comb begin
      data = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (select[entry]) begin
          data[39:32] |= entry_weight[entry][8*slot +: 8];
          if (entry_fetch[entry][slot])
            data[31:0] |= entry_texel[entry][32*slot +: 32];
        end
      end
    end

    assign head_data[40*slot +: 40] = data;
  end

  // The entry is freed as its beat moves into the output register, not when
  // the filter takes it, to keep the allocation loop within ten entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= ENTRIES'(1);
      filter_valid <= 1'b0;
      filter_last  <= 1'b0;
      entry_free   <= 1'b0;
    end else begin
      if (load) begin
        head         <= {head[ENTRIES-2:0], head[ENTRIES-1]};
        filter_valid <= 1'b1;
        filter_last  <= head_last;
      end else if (filter_ready) begin
        filter_valid <= 1'b0;
      end
      entry_free <= load;
    end
  end

  txu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    filter_data <= head_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge the state only once the core reset has acted: before
  // that the registers hold whatever they powered up with. The flag feeds
  // nothing but the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!alloc_valid || 5'(alloc_entry) < 5'(ENTRIES));
      assert (!(|(entry_alloc & (entry_used | entry_leave))));
      for (int entry = 0; entry < ENTRIES; entry++) begin
        assert ((entry_set0[entry] & entry_set1[entry]) == 16'h0000);
        assert ((entry_set0[entry] | entry_set1[entry]) == 16'h0000 || entry_used[entry]);
      end
    end
  end

endmodule
