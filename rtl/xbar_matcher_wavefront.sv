// ----------------------------------------------------------------------------
// xbar_matcher_wavefront.sv : wrapped 8x8 wavefront allocator
// ----------------------------------------------------------------------------
module xbar_matcher_wavefront (
  input  logic [7:0] request [8],
  input  logic [7:0] row_enable,
  input  logic [7:0] column_enable,
  output logic [7:0] grant [8],
  output logic [7:0] row_granted,
  output logic [7:0] column_granted
);

  // Diagonal 0 has the top priority. The caller rotates the rows to move the
  // priority diagonal. Cells of one wrapped diagonal share no row and no
  // column, so each diagonal is a single step of the wave. The enables seed
  // the free flags, so masks that settle late meet the wave only there and
  // not at every request.
  logic [7:0] row_free;
  logic [7:0] column_free;
  logic [2:0] column;

  always_comb begin
    row_free    = row_enable;
    column_free = column_enable;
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

    // A row or column that was enabled and is no longer free took a grant
    row_granted    = row_enable & ~row_free;
    column_granted = column_enable & ~column_free;
  end

endmodule
