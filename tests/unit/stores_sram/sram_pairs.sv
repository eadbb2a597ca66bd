// ============================================================================
// sram_pairs.sv : release 1.1 SRAM wrappers beside the working tree's
// ============================================================================
module sram_512x64_pair (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic [63:0] reference_read_data;

  // Both get the same scan_en
  sram_512x64_release11 u_reference (
    .*,
    .scan_en   (scan_en),
    .read_data (reference_read_data)
  );

  sram_512x64 u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int MEMORY      = 0;
  localparam int READ_ISSUED = 1;
  localparam int READ_DATA   = 2;
  localparam int STORES      = 3;

  string store_name [STORES] = '{"sram_512x64.u_macro.memory", "sram_512x64.read_issued",
                                 "sram_512x64.read_data"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. read_data is
  // written when the release 1.1 read gate passes an edge.
  always @(posedge clk) begin
    cycles++;

    if (enable && write) written[MEMORY]++;
    written[READ_ISSUED]++;
    if (u_reference.read_issued) written[READ_DATA]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("read_data", reference_read_data, read_data);

    for (int word = 0; word < 512; word++) begin
      compare_store(MEMORY, word, -1, u_reference.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word],
                    u_current.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
    end
    compare_store(READ_ISSUED, 0, -1, u_reference.read_issued, u_current.read_issued);
    compare_store(READ_DATA, 0, -1, u_reference.read_data, u_current.read_data);

    close_cycle();
  end

endmodule

module sram_256x64_pair (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic [63:0] reference_read_data;

  // Both get the same scan_en
  sram_256x64_release11 u_reference (
    .*,
    .scan_en   (scan_en),
    .read_data (reference_read_data)
  );

  sram_256x64 u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int MEMORY      = 0;
  localparam int READ_ISSUED = 1;
  localparam int READ_DATA   = 2;
  localparam int STORES      = 3;

  string store_name [STORES] = '{"sram_256x64.u_macro.memory", "sram_256x64.read_issued",
                                 "sram_256x64.read_data"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. read_data is
  // written when the release 1.1 read gate passes an edge.
  always @(posedge clk) begin
    cycles++;

    if (enable && write) written[MEMORY]++;
    written[READ_ISSUED]++;
    if (u_reference.read_issued) written[READ_DATA]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("read_data", reference_read_data, read_data);

    for (int word = 0; word < 256; word++) begin
      compare_store(MEMORY, word, -1, u_reference.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word],
                    u_current.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
    end
    compare_store(READ_ISSUED, 0, -1, u_reference.read_issued, u_current.read_issued);
    compare_store(READ_DATA, 0, -1, u_reference.read_data, u_current.read_data);

    close_cycle();
  end

endmodule

module sram_2p_256x32_pair (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  // ---------------------------------------------------------------------------
  // Both versions
  // ---------------------------------------------------------------------------
  logic [31:0] reference_read_data;

  // Both get the same scan_en
  sram_2p_256x32_release11 u_reference (
    .*,
    .scan_en   (scan_en),
    .read_data (reference_read_data)
  );

  sram_2p_256x32 u_current (
    .*,
    .scan_en (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------
  localparam int MEMORY      = 0;
  localparam int READ_ISSUED = 1;
  localparam int READ_DATA   = 2;
  localparam int STORES      = 3;

  string store_name [STORES] = '{"sram_2p_256x32.u_macro.mem_arr", "sram_2p_256x32.read_issued",
                                 "sram_2p_256x32.read_data"};

  `include "store_compare.svh"

  // Values and write enables are taken just before the edge. read_data is
  // written when the release 1.1 read gate passes an edge.
  always @(posedge clk) begin
    cycles++;

    if (write_enable) written[MEMORY]++;
    written[READ_ISSUED]++;
    if (u_reference.read_issued) written[READ_DATA]++;

    // Only functional mode compares: in scan shift every gate is open, so a
    // register that rests on its gate alone loads where 1.1 holds it
    if (scan_en !== 1'b0) report("input scan_en", -1, -1, 0, scan_en);
    compare_port("read_data", reference_read_data, read_data);

    for (int word = 0; word < 256; word++) begin
      compare_store(MEMORY, word, -1, u_reference.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word],
                    u_current.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]);
    end
    compare_store(READ_ISSUED, 0, -1, u_reference.read_issued, u_current.read_issued);
    compare_store(READ_DATA, 0, -1, u_reference.read_data, u_current.read_data);

    close_cycle();
  end

endmodule
