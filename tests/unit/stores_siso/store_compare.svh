// ============================================================================
// store_compare.svh : cycle compare and write counts for the stores benches
// ============================================================================
// Included inside a pair module after STORES and store_name are declared.
// The other stores_* benches take it from here. STORE_REFERENCE names the
// release that the pair compares with, release 1.1 unless defined before.

`ifndef STORE_REFERENCE
`define STORE_REFERENCE "release 1.1"
`endif

  string        path;
  int           cycles;
  int           written  [STORES];
  int           changed  [STORES];
  bit           changing [STORES];
  int           mismatches;
  logic [511:0] previous [STORES][1024];

  initial begin
    path = $sformatf("%m");
  end

  // The simulator keeps a left-justify flag for the later fields, so names
  // are padded here.
  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic string index_text(input int first, input int second);
    if (first < 0) begin
      return "";
    end
    if (second < 0) begin
      return $sformatf("[%0d]", first);
    end
    return $sformatf("[%0d][%0d]", first, second);
  endfunction

  task automatic report(input string name, input int first, input int second,
                        input logic [511:0] reference, input logic [511:0] current);
    mismatches++;
    if (mismatches <= 10) begin
      $display("stores %s: cycle %0d: %s%s is %0h in the working tree, %0h in %s",
               path, cycles, name, index_text(first, second), current, reference, `STORE_REFERENCE);
    end
  endtask

  task automatic compare_port(input string name, input logic [511:0] reference,
                              input logic [511:0] current);
    if (reference !== current) begin
      report({"output ", name}, -1, -1, reference, current);
    end
  endtask

  // Entry [first] or [first][second], second below 16
  task automatic compare_store(input int store, input int first, input int second,
                               input logic [511:0] reference, input logic [511:0] current);
    int slot;
    slot = (second < 0) ? first : 16 * first + second;
    if (reference !== current) begin
      report(store_name[store], first, second, reference, current);
    end
    if (reference !== previous[store][slot]) begin
      changing[store]        = 1'b1;
      previous[store][slot]  = reference;
    end
  endtask

  // Runs once per cycle after every compare of that cycle
  task automatic close_cycle();
    for (int store = 0; store < STORES; store++) begin
      if (changing[store]) begin
        changed[store]++;
      end
      changing[store] = 1'b0;
    end
    if (mismatches != 0) begin
      $display("stores %s: stopped at the first mismatching cycle", path);
      $finish;
    end
  endtask

  // Whether every store was written is judged over all runs of the bench
  final begin
    $display("stores %s: %0d cycles compared, %0d mismatches", path, cycles, mismatches);
    $display("    %s %8s %10s", padded("store", 32), "written", "changed");
    for (int store = 0; store < STORES; store++) begin
      $display("    %s %8d %10d", padded(store_name[store], 32), written[store], changed[store]);
    end
    if (mismatches == 0 && cycles != 0) begin
      $display("stores %s: passed", path);
    end else begin
      $display("stores %s: failed", path);
    end
  end
