// ----------------------------------------------------------------------------
// xbar_matcher_wavefront.sv : wrapped 8x8 wavefront allocator
// ----------------------------------------------------------------------------
module xbar_matcher_wavefront (
  input  logic [7:0] request [8],
  output logic [7:0] grant [8]
);

  // Diagonal 0 has the top priority. The caller rotates the columns to move
  // the priority diagonal. Cells of one wrapped diagonal share no row and no
  // column, so each diagonal is a single step of the wave.
  logic [7:0] row_free;
  logic [7:0] column_free;
  logic [2:0] column;

  always_comb begin
    row_free    = '1;
    column_free = '1;
    column      = '0;
    for (int row = 0; row < 8; row++) begin
      grant[row] = 8'd0;
    end

    for (int diagonal = 0; diagonal < 8; diagonal++) begin
      for (int row = 0; row < 8; row++) begin
        column = 3'(diagonal - row);
        grant[row][column] = request[row][column] && row_free[row] && column_free[column];
        row_free[row] = row_free[row] && !grant[row][column];
        column_free[column] = column_free[column] && !grant[row][column];
      end
    end
  end

endmodule
