// ============================================================================
// allocation_control.sv : Idle, Active, Waiting and Draining per allocation
// ============================================================================
module allocation_control (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             phase,
  input  logic             register_reset,
  input  logic [23:0]      activate_strobe,
  input  logic [23:0]      cancel_strobe,
  input  logic [23:0][7:0] desc_repetitions,
  input  logic             block_push,
  input  logic [4:0]       block_allocation,
  input  logic             region_freed,
  input  logic [4:0]       region_freed_allocation,
  input  logic [23:0]      ingress_busy,
  input  logic [23:0]      combiner_busy,
  input  logic             repetition_start,
  input  logic [4:0]       repetition_allocation,
  output logic [23:0]      alloc_active,
  output logic [23:0]      alloc_waiting,
  output logic [23:0]      alloc_region_free,
  output logic [23:0]      activate_pulse,
  output logic [23:0]      cancel_request,
  output logic [23:0]      final_repetition,
  output logic             queue_push,
  output logic [4:0]       queue_allocation
);

  logic [23:0] draining;
  logic [23:0] pushed;
  logic [23:0] held;
  logic [23:0] freed;
  logic [23:0] drained;
  logic        held_push;
  logic [4:0]  held_allocation;
  logic [23:0] started;
  logic        has_work;
  logic        gated_clk;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // The register file answers a cancel from the Active level just before the
  // strobe rises. So that the answer holds, the cancel acts in both clk
  // cycles of the strobe, the second finding nothing left to cancel, and
  // takes back a block pushed at the strobe's first edge, which is held here
  // for a cycle before it enters the decoder queue.
  assign activate_pulse = activate_strobe & {24{phase}} & alloc_region_free;
  assign cancel_request = (cancel_strobe | {24{register_reset}}) & (alloc_active | held);

  assign pushed  = {24{block_push}} & (24'd1 << block_allocation);
  assign held    = {24{held_push}} & (24'd1 << held_allocation);
  assign freed   = {24{region_freed}} & (24'd1 << region_freed_allocation);
  assign drained = draining & ~ingress_busy & ~combiner_busy;
  assign started = {24{repetition_start}} & (24'd1 << repetition_allocation);

  assign alloc_region_free = ~(alloc_active | alloc_waiting | draining);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign has_work = (|activate_pulse) | (|cancel_request) | block_push | held_push | region_freed
                  | (|draining) | repetition_start;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  // A cancel wins over a completing push in the same cycle. The combiner
  // withholds block_push for a cancelled allocation, so only one is seen.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      alloc_active  <= '0;
      alloc_waiting <= '0;
      draining      <= '0;
    end else begin
      alloc_active  <= (alloc_active | activate_pulse) & ~cancel_request & ~pushed;
      alloc_waiting <= (alloc_waiting | (alloc_active & pushed)) & ~cancel_request & ~freed;
      draining      <= (draining | cancel_request) & ~drained;
    end
  end

  // --------------------------------------------------------------------------
  // Decoder queue push
  // --------------------------------------------------------------------------
  // A completed block enters the decoder queue one cycle after the combiner's
  // push, unless a cancel of its allocation acts in that cycle.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      held_push       <= 1'b0;
      held_allocation <= '0;
    end else begin
      held_push <= block_push;
      if (block_push) begin
        held_allocation <= block_allocation;
      end
    end
  end

  assign queue_push       = held_push & ~(|(cancel_request & held));
  assign queue_allocation = held_allocation;

  // --------------------------------------------------------------------------
  // Codeword repetitions
  // --------------------------------------------------------------------------
  // The ingress reports the DMRS that opens each repetition. final_repetition
  // tells it when the last of the REPETITIONS + 1 has begun.
  logic [23:0][7:0] repetition_count;
  logic [7:0]       count_selected;
  logic             last_start;

  assign count_selected = repetition_count[repetition_allocation];
  assign last_start     = (count_selected == desc_repetitions[repetition_allocation]);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      repetition_count <= '0;
      final_repetition <= '0;
    end else begin
      for (int n = 0; n < 24; n++) begin
        if (activate_pulse[n]) begin
          repetition_count[n] <= 8'd0;
          final_repetition[n] <= 1'b0;
        end else if (started[n]) begin
          repetition_count[n] <= count_selected + 8'd1;
          final_repetition[n] <= last_start;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      push_while_active : assert ((pushed & ~alloc_active) == '0);
      free_while_waiting : assert ((freed & ~alloc_waiting) == '0);
      cancel_while_waiting : assert ((cancel_strobe & alloc_waiting & ~held) == '0);
    end
  end

endmodule
