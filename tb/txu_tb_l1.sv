// ============================================================================
// txu_tb_l1.sv : L1 model serving line requests and fills
// ============================================================================

`timescale 1ns/1ps

module txu_tb_l1
  import txu_tb_ref::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [47:0]  miss_data,
  output logic         fill_valid,
  output logic [511:0] fill_data,
  output logic [8:0]   fill_id,
  input  logic         fill_credit
);

  localparam int ORDER_RANDOM  = 0;
  localparam int ORDER_OLDEST  = 1;
  localparam int ORDER_NEWEST  = 2;

  typedef struct {
    logic [8:0]  id;
    logic [38:0] line;
    longint      due;
  } request_t;

  // Settings, written by the testbench top
  int  ready_pct   = 70;
  int  latency_min = 2;
  int  latency_max = 30;
  int  order       = ORDER_RANDOM;
  bit  hold        = 1'b0;
  int  allowance   = -1;

  // Results
  int     errors        = 0;
  int     credits       = 0;
  int     requests      = 0;
  int     fills         = 0;
  int     stray_pending = 0;
  longint cycle         = 0;

  request_t    outstanding[$];
  request_t    taken[$];
  logic [8:0]  filled[$];
  logic [63:0] random_state = 64'd1;
  int          reset_cycles = 0;
  int          since_reset  = 0;
  logic        last_valid   = 1'b0;
  logic        last_ready   = 1'b0;
  logic [47:0] last_data    = '0;
  logic [8:0]  stray_id     = '0;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data  = '0;
    fill_id    = '0;
  end

  function automatic void seed(int value);
    random_state = seed_state(value, 11);
  endfunction

  function automatic int chance(int pct);
    return int'(next_random(random_state) % 100) < pct;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns l1: %s", $realtime, message);
  endfunction

  function automatic bit id_outstanding(logic [8:0] id);
    foreach (outstanding[i])
      if (outstanding[i].id == id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit line_outstanding(logic [38:0] line);
    foreach (outstanding[i])
      if (outstanding[i].line == line) return 1'b1;
    return 1'b0;
  endfunction

  // A fill for an id that names no pending way, sent at the next credit
  function automatic void send_stray(logic [8:0] id);
    stray_id      = id;
    stray_pending = 1;
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && credits == 2 && !fill_valid && stray_pending == 0;
  endfunction

  // ==========================================================================
  // Request port and fills
  // ==========================================================================

  always @(posedge clk) begin
    int chosen;
    int due_count;
    cycle <= cycle + 1;

    if (!rst_n) begin
      outstanding.delete();
      credits       = 0;
      stray_pending = 0;
      reset_cycles++;
      since_reset = 0;
      if (reset_cycles > 4) begin
        if (fill_credit) fail("fill_credit pulsed during core reset");
        if (miss_valid)  fail("miss_valid high during core reset");
      end
      fill_valid <= 1'b0;
      miss_ready <= chance(50);
      last_valid  = 1'b0;
    end else begin
      reset_cycles = 0;
      since_reset++;
      if (since_reset <= 2 && miss_valid)
        fail("miss_valid high before the synchronized release");

      // Held request
      if (last_valid && !last_ready) begin
        if (!miss_valid)
          fail("miss_valid fell before the request was taken");
        else if (miss_data != last_data)
          fail($sformatf("miss_data changed while held: %h to %h", last_data, miss_data));
      end

      if (fill_credit) begin
        credits++;
        if (credits > 2) fail($sformatf("%0d fill credits held, at most 2", credits));
      end

      if (miss_valid && miss_ready) begin
        request_t request;
        request.id   = miss_data[47:39];
        request.line = miss_data[38:0];
        request.due  = cycle + pick(latency_min, latency_max);
        requests++;
        if (request.id[8:2] != request.line[6:0])
          fail($sformatf("miss id %h names set %0d for line %h of set %0d",
                         request.id, request.id[8:2], request.line, request.line[6:0]));
        if (id_outstanding(request.id))
          fail($sformatf("miss id %h requested again while outstanding (line %h)",
                         request.id, request.line));
        if (line_outstanding(request.line))
          fail($sformatf("line %h requested again while outstanding", request.line));
        outstanding.push_back(request);
        taken.push_back(request);
        if (outstanding.size() > 8)
          fail($sformatf("%0d requests outstanding, at most 8", outstanding.size()));
      end

      // Pick a due request
      chosen    = -1;
      due_count = 0;
      if (!hold && allowance != 0) begin
        foreach (outstanding[i]) begin
          if (outstanding[i].due <= cycle) begin
            due_count++;
            case (order)
              ORDER_OLDEST: if (chosen < 0) chosen = i;
              ORDER_NEWEST: chosen = i;
              default:      if (chosen < 0 || chance(100 / due_count)) chosen = i;
            endcase
          end
        end
      end

      if (credits > 0 && stray_pending != 0) begin
        fill_valid    <= 1'b1;
        fill_id       <= stray_id;
        fill_data     <= {16{next_random(random_state)}};
        stray_pending  = 0;
        credits--;
        fills++;
      end else if (credits > 0 && chosen >= 0) begin
        fill_valid <= 1'b1;
        fill_id    <= outstanding[chosen].id;
        fill_data  <= line_image(outstanding[chosen].line);
        filled.push_back(outstanding[chosen].id);
        outstanding.delete(chosen);
        if (allowance > 0) allowance--;
        credits--;
        fills++;
      end else begin
        fill_valid <= 1'b0;
        fill_id    <= next_random(random_state);
        fill_data  <= {16{next_random(random_state)}};
      end

      miss_ready <= chance(ready_pct);
      last_valid  = miss_valid;
      last_ready  = miss_ready;
      last_data   = miss_data;
    end
  end

endmodule
