// ============================================================================
// allocation_control.sv : Idle, Active, Waiting and Draining per allocation
// ============================================================================
module allocation_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        register_reset,
  input  logic [23:0] activate_strobe,
  input  logic [23:0] cancel_strobe,
  input  logic        block_push,
  input  logic [4:0]  block_allocation,
  input  logic        region_freed,
  input  logic [4:0]  region_freed_allocation,
  input  logic [23:0] ingress_busy,
  input  logic [23:0] combiner_busy,
  output logic [23:0] alloc_active,
  output logic [23:0] alloc_waiting,
  output logic [23:0] alloc_region_free,
  output logic [23:0] activate_pulse,
  output logic [23:0] cancel_request
);

  logic [23:0] draining;
  logic [23:0] pushed;
  logic [23:0] freed;
  logic [23:0] drained;
  logic        has_work;
  logic        gated_clk;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  assign activate_pulse = activate_strobe & {24{phase}} & alloc_region_free;
  assign cancel_request = (cancel_strobe & {24{phase}} | {24{register_reset}}) & alloc_active;

  assign pushed  = {24{block_push}} & (24'd1 << block_allocation);
  assign freed   = {24{region_freed}} & (24'd1 << region_freed_allocation);
  assign drained = draining & ~ingress_busy & ~combiner_busy;

  assign alloc_region_free = ~(alloc_active | alloc_waiting | draining);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign has_work = (|activate_pulse) | (|cancel_request) | block_push | region_freed | (|draining);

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
      alloc_waiting <= (alloc_waiting | (alloc_active & pushed & ~cancel_request)) & ~freed;
      draining      <= (draining | cancel_request) & ~drained;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      push_while_active : assert ((pushed & ~alloc_active) == '0);
      free_while_waiting : assert ((freed & ~alloc_waiting) == '0);
    end
  end

endmodule
