// Ratio divider

module hlr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [19:0] numerator_first,
  input  logic [19:0] numerator_second,
  input  logic        saturate_first,
  input  logic        saturate_second,
  input  logic [15:0] denominator,
  output logic        done,
  output logic [14:0] quotient_first,
  output logic [14:0] quotient_second
);

  logic        running;
  logic [3:0]  step;
  logic [15:0] divisor;
  logic [15:0] remainder_first;
  logic [15:0] remainder_second;
  logic [15:0] shift_first;
  logic [15:0] shift_second;
  logic        forced_first;
  logic        forced_second;

  // Subtract the divisor on trial
  logic [16:0] trial_first;
  logic [16:0] trial_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] difference_first;
  logic [17:0] difference_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits_first;
  logic        fits_second;

  assign trial_first       = {remainder_first, shift_first[15]};
  assign trial_second      = {remainder_second, shift_second[15]};
  assign difference_first  = {1'b0, trial_first} - {2'b00, divisor};
  assign difference_second = {1'b0, trial_second} - {2'b00, divisor};
  assign fits_first        = !difference_first[17];
  assign fits_second       = !difference_second[17];

  // Sequence the sixteen steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step    <= '0;
      done    <= 1'b0;
    end else if (running) begin
      step    <= step + 4'd1;
      running <= (step != 4'd15);
      done    <= (step == 4'd15);
    end else begin
      done    <= 1'b0;
    end
  end

  // Load x >> 5 as the first partial remainder and bring down x[4:0], then zeros, so that
  // the sixteen quotient bits are floor(x * 2048 / ref) up to bit 15.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor          <= denominator;
      remainder_first  <= {1'b0, numerator_first[19:5]};
      remainder_second <= {1'b0, numerator_second[19:5]};
      shift_first      <= {numerator_first[4:0], 11'd0};
      shift_second     <= {numerator_second[4:0], 11'd0};
      forced_first     <= saturate_first;
      forced_second    <= saturate_second;
    end else if (running) begin
      remainder_first  <= fits_first ? difference_first[15:0] : trial_first[15:0];
      remainder_second <= fits_second ? difference_second[15:0] : trial_second[15:0];
      shift_first      <= {shift_first[14:0], fits_first};
      shift_second     <= {shift_second[14:0], fits_second};
    end
  end

  // Saturate an overflowing quotient
  assign quotient_first  = (shift_first[15] || forced_first) ? 15'h7fff : shift_first[14:0];
  assign quotient_second = (shift_second[15] || forced_second) ? 15'h7fff : shift_second[14:0];

  // Check start while running
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !start || !running);
  /* verilator lint_on SYNCASYNCNET */

endmodule
