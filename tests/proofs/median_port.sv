// Vector store 1 port of the median for its unit proofs
module grant_bound #(
  parameter int MAX_REFUSED = 3
) (
  input  logic clk,
  input  logic request,
  output logic grant
);
  logic [2:0] refused = 3'd0;

  assign grant = request || (refused == 3'(MAX_REFUSED));

  always_ff @(posedge clk) begin
    refused <= grant ? 3'd0 : refused + 3'd1;
  end
endmodule

// the RTL never holds a result in a stalled network while the grant is refused for at most MAX_REFUSED
// cycles in a row
module median_stall #(
  parameter int MAX_REFUSED = 3
) (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        start,
  input logic        level2,
  input logic        slot,
  input logic        request,
  input logic [63:0] vs1_rdata
);
  logic        med_grant;
  logic        done, med_rd, med_wr, stalled;
  logic [7:0]  med_addr;
  logic [63:0] med_wdata;

  grant_bound #(.MAX_REFUSED(MAX_REFUSED)) port (.clk(clk), .request(request), .grant(med_grant));

  median_gold gold (.clk(clk), .rst(rst), .scan_en(scan_en), .start(start), .level2(level2), .slot(slot),
                    .done(done), .med_rd(med_rd), .med_wr(med_wr), .med_addr(med_addr), .med_wdata(med_wdata),
                    .med_grant(med_grant), .vs1_rdata(vs1_rdata), .result_stalled(stalled));

  always @* begin
    assert (!stalled);
  end
endmodule
