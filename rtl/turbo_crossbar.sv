// ============================================================================
// turbo_crossbar.sv : registered SISO-to-bank crossbar for the turbo banks
// ============================================================================
module turbo_crossbar #(
  parameter int SISO_COUNT = 4
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            buffer,
  input  logic                            decisions_enable,

  input  logic [SISO_COUNT-1:0]           read_valid,
  input  logic [SISO_COUNT-1:0][8:0]      read_position,
  output logic [SISO_COUNT-1:0][25:0]     read_data,

  input  logic [SISO_COUNT-1:0]           write_valid,
  input  logic [SISO_COUNT-1:0][8:0]      write_position,
  input  logic [SISO_COUNT-1:0][7:0]      write_extrinsic,
  input  logic [SISO_COUNT-1:0]           write_decision,

  input  logic                            load_write_valid,
  input  logic                            load_buffer,
  input  logic [8:0]                      load_write_position,
  input  logic [31:0]                     load_write_data,
  input  logic [31:0]                     load_write_mask,
  output logic                            load_write_accept,

  output logic [3:0]                      bank_read_enable,
  output logic [3:0][7:0]                 bank_read_address,
  input  logic [3:0][31:0]                bank_read_data,
  output logic [3:0]                      bank_write_enable,
  output logic [3:0][7:0]                 bank_write_address,
  output logic [3:0][31:0]                bank_write_data,
  output logic [3:0][31:0]                bank_write_mask,

  output logic [3:0]                      decision_valid,
  output logic [3:0][6:0]                 decision_row,
  output logic [3:0]                      decision_bit
);

  localparam logic [31:0] EXTRINSIC_MASK = 32'h000F_F000;

  // ---------------------------------------------------------------------------
  // SISO-side registers
  // ---------------------------------------------------------------------------
  logic                            buffer_q;
  logic                            decisions_enable_q;
  logic [SISO_COUNT-1:0]           read_valid_q;
  logic [SISO_COUNT-1:0][8:0]      read_position_q;
  logic [SISO_COUNT-1:0]           write_valid_q;
  logic [SISO_COUNT-1:0][8:0]      write_position_q;
  logic [SISO_COUNT-1:0][7:0]      write_extrinsic_q;
  logic [SISO_COUNT-1:0]           write_decision_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_q  <= '0;
      write_valid_q <= '0;
    end else begin
      read_valid_q  <= read_valid;
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_q           <= buffer;
    decisions_enable_q <= decisions_enable;
    read_position_q    <= read_position;
    write_position_q   <= write_position;
    write_extrinsic_q  <= write_extrinsic;
    write_decision_q   <= write_decision;
  end

  // ---------------------------------------------------------------------------
  // Bank selection
  // ---------------------------------------------------------------------------
  logic [3:0][SISO_COUNT-1:0] read_hit;
  logic [3:0][SISO_COUNT-1:0] write_hit;
  logic [3:0]                 bank_write_busy;
  logic [3:0][6:0]            read_row;
  logic [3:0][6:0]            write_row;
  logic [3:0][7:0]            write_value;
  logic [3:0]                 write_flag;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank]    = '0;
      write_row[bank]   = '0;
      write_value[bank] = '0;
      write_flag[bank]  = 1'b0;
      for (int siso = 0; siso < SISO_COUNT; siso++) begin
        read_hit[bank][siso]  = read_valid_q[siso] && read_position_q[siso][8:7] == 2'(bank);
        write_hit[bank][siso] = write_valid_q[siso] && write_position_q[siso][8:7] == 2'(bank);
        if (read_hit[bank][siso]) begin
          read_row[bank] = read_row[bank] | read_position_q[siso][6:0];
        end
        if (write_hit[bank][siso]) begin
          write_row[bank]   = write_row[bank] | write_position_q[siso][6:0];
          write_value[bank] = write_value[bank] | write_extrinsic_q[siso];
          write_flag[bank]  = write_flag[bank] | write_decision_q[siso];
        end
      end
      bank_write_busy[bank] = |write_hit[bank];
    end
  end

  // The load takes port B only in a cycle with no extrinsic write to its bank
  assign load_write_accept = load_write_valid && !bank_write_busy[load_write_position[8:7]];

  // ---------------------------------------------------------------------------
  // Bank-side registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_enable  <= '0;
      bank_write_enable <= '0;
      decision_valid    <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_enable[bank]  <= |read_hit[bank];
        bank_write_enable[bank] <= bank_write_busy[bank]
                                || (load_write_accept && load_write_position[8:7] == 2'(bank));
        decision_valid[bank]    <= bank_write_busy[bank] && decisions_enable_q;
      end
    end
  end

  // Three gates per bank: read address, write port and decision
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_address_load;
    logic write_port_load;
    logic read_clk;
    logic write_clk;
    logic decision_clk;

    assign read_address_load = |read_hit[bank];
    assign write_port_load   = bank_write_busy[bank]
                            || (load_write_accept && load_write_position[8:7] == 2'(bank));

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_address_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_port_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (bank_write_busy[bank]),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    always_ff @(posedge read_clk) begin
      bank_read_address[bank] <= {buffer_q, read_row[bank]};
    end

    always_ff @(posedge write_clk) begin
      if (bank_write_busy[bank]) begin
        bank_write_address[bank] <= {buffer_q, write_row[bank]};
        bank_write_data[bank]    <= {12'd0, write_value[bank], 12'd0};
        bank_write_mask[bank]    <= EXTRINSIC_MASK;
      end else begin
        bank_write_address[bank] <= {load_buffer, load_write_position[6:0]};
        bank_write_data[bank]    <= load_write_data;
        bank_write_mask[bank]    <= load_write_mask;
      end
    end

    always_ff @(posedge decision_clk) begin
      decision_row[bank] <= write_row[bank];
      decision_bit[bank] <= write_flag[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // A read registered here in cycle t returns its word in cycle t + 3, one
  // cycle later at the bank register and two more through the macro and its
  // wrapper.
  logic [2:0][SISO_COUNT-1:0][1:0] return_bank;

  always_ff @(posedge clk) begin
    for (int siso = 0; siso < SISO_COUNT; siso++) begin
      return_bank[0][siso] <= read_position_q[siso][8:7];
    end
    return_bank[1] <= return_bank[0];
    return_bank[2] <= return_bank[1];
  end

  always_ff @(posedge clk) begin
    for (int siso = 0; siso < SISO_COUNT; siso++) begin
      read_data[siso] <= bank_read_data[return_bank[2][siso]][25:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank access checks
  // ---------------------------------------------------------------------------
  // The QPP property sends the P accesses of a cycle to distinct banks, and a
  // read and a write of one half never meet on a word.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    one_read_per_bank : assert property (
      @(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(read_hit[bank]));

    one_write_per_bank : assert property (
      @(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(write_hit[bank]));

    no_read_write_collision : assert property (
      @(posedge clk) disable iff (reset_n !== 1'b1)
      !(bank_read_enable[bank] && bank_write_enable[bank]
        && bank_read_address[bank] == bank_write_address[bank]));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
