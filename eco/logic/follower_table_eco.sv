module follower_table_eco (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  check,
  input  logic [2:0]  write,
  input  logic [32:0] bearer_n,
  input  logic [29:0] sn_n,
  input  logic [5:0]  mode_n,
  output logic        match
);

  // the engines' header registers, which the layout offers inverted
  follower_table #(
    .ENGINES (3)
  ) u_follower_table (
    .clk    (clk),
    .rst    (rst),
    .check  (check),
    .write  (write),
    .bearer (~bearer_n),
    .sn     (~sn_n),
    .mode   (~mode_n),
    .match  (match)
  );

endmodule
