// Kit cell models for simulation

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // The cell holds QN while SETN or RESETN is low, SETN first, and keeps
  // that value after the release until the next CLK edge. A flop with
  // negedge set and reset would miss a reset that is low from time zero,
  // so the latch and the flop below each mark their write and QN shows
  // the later one. The marks are two-state, so that they start equal in a
  // four-state simulation.
  logic taken;
  logic held;
  bit taken_mark;
  bit held_mark;

  // Take ~D while set and reset are high
  always_ff @(posedge CLK) begin
    if (SETN && RESETN) begin
      taken <= ~D;
      taken_mark <= held_mark;
    end
  end

  // Hold the set or reset value while either is low
  always_latch begin
    if (!SETN) begin
      held = 1'b0;
      held_mark = ~taken_mark;
    end else if (!RESETN) begin
      held = 1'b1;
      held_mark = ~taken_mark;
    end
  end

  // Show the later write
  assign QN = (held_mark != taken_mark) ? held : taken;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module NOR2xp33_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A | B);

endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AND3x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = A & B & C;

endmodule
