// Idle node and leaf macros (specification, Quantizer pipeline), bound into vpr on the RTL.
// The four node macros share one address bus, and so do the four leaf macros. Outside a
// core reset, a group's address changes only on an edge after which one of its macros is
// selected. From a core reset until a feature beat is offered or the host requests a
// vocabulary data access, neither group is selected.
module vpr_idle_macros_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        feat_valid,
  input logic        reg_req,
  input logic [11:0] reg_addr,
  input logic [7:0]  node_address,
  input logic [3:0]  node_select,
  input logic [9:0]  leaf_address,
  input logic [3:0]  leaf_select
);
  import vpr_model_pkg::ADDR_VOCAB_DATA;

  bit have_last = 1'b0;
  bit quiet = 1'b0;
  logic [1:0][9:0] last_address;
  int moves = 0;
  int quiet_edges = 0;
  int errors = 0;

  function automatic string group_name(int g);
    return g ? "leaf" : "node";
  endfunction

  // Every sample is taken before the edge: address and select are those set on the edge
  // before, and the address is compared with the sample of the edge before that.
  always @(posedge clk) begin
    logic [1:0][9:0] address;
    logic [1:0][3:0] select;
    address = {leaf_address, 2'b00, node_address};
    select = {leaf_select, node_select};
    if (core_rst_n !== 1'b1) begin
      quiet = 1'b1;
      have_last = 1'b0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (have_last && address[g] !== last_address[g]) begin
          moves++;
          if (select[g] === 4'b0000) begin
            errors++;
            $error("idle macros: %s address moved from %0d to %0d with no %s macro selected",
                   group_name(g), last_address[g], address[g], group_name(g));
          end
        end
        if (quiet && select[g] !== 4'b0000) begin
          errors++;
          $error("idle macros: %s macros selected (%b) after a core reset, with no feature beat or vocabulary data request since",
                 group_name(g), select[g]);
        end
      end
      if (quiet)
        quiet_edges++;
      last_address = address;
      have_last = 1'b1;
    end
    if (feat_valid === 1'b1 || (reg_req === 1'b1 && reg_addr == ADDR_VOCAB_DATA))
      quiet = 1'b0;
  end

  // SUMMARY
  final begin
    string figures;
    figures = $sformatf("address moves %0d, quiet edges after a core reset %0d", moves, quiet_edges);
    if (errors == 0 && moves > 0 && quiet_edges > 0)
      $display("IDLE MACROS PASS %s", figures);
    else if (errors == 0)
      $display("IDLE MACROS FAIL nothing to judge, %s", figures);
    else
      $display("IDLE MACROS FAIL %0d errors, %s", errors, figures);
  end

endmodule

bind vpr vpr_idle_macros_check u_idle_macros_check (
  .clk          (clk),
  .core_rst_n   (core_rst_n),
  .feat_valid   (feat_valid),
  .reg_req      (reg_req),
  .reg_addr     (reg_addr),
  .node_address (node_address),
  .node_select  (node_select),
  .leaf_address (leaf_address),
  .leaf_select  (leaf_select)
);
