// Burst position decode: data index, or the known tail, stealing and training bits of both users.
module tjd_burst_position (
  input  logic [7:0]  position,
  input  logic [25:0] training0,
  input  logic [25:0] training1,
  output logic        data,         // one of the 114 data positions
  output logic [6:0]  data_index,   // j, zero off the data positions
  output logic        known,
  output logic        known_bit0,
  output logic        known_bit1
);

  logic       training;
  logic [4:0]  training_offset;
  logic [31:0] training_padded0;
  logic [31:0] training_padded1;

  always_comb begin
    data = 1'b0;
    data_index = 7'd0;
    if (position >= 8'd3 && position <= 8'd59) begin
      data = 1'b1;
      data_index = 7'(position - 8'd3);
    end else if (position >= 8'd88 && position <= 8'd144) begin
      data = 1'b1;
      data_index = 7'(position - 8'd31);
    end
  end

  assign known = ~data;

  // TRAINING BITS
  assign training = (position >= 8'd61) && (position <= 8'd86);
  assign training_padded0 = {6'd0, training0};
  assign training_padded1 = {6'd0, training1};
  assign training_offset = 5'(position - 8'd61);
  assign known_bit0 = training && training_padded0[training_offset];
  assign known_bit1 = training && training_padded1[training_offset];

endmodule
