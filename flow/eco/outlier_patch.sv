// Outlier column patch logic

module outlier_patch (
  input  logic        point_valid,
  input  logic        first_valid_n,
  input  logic [3:0]  point_confidence,
  input  logic [11:0] max_gap,
  input  logic [20:0] last_x,
  input  logic [20:0] last_x_next,
  input  logic        x_update,
  input  logic [10:0] entry_count,
  input  logic        gap_mark,
  input  logic        mark_next,
  input  logic [9:0]  even_entry,
  input  logic [9:0]  odd_entry,
  input  logic        fill_bank,
  input  logic [10:0] even_rise,
  input  logic [10:0] odd_rise,
  input  logic [20:0] held_x,
  input  logic [1:0]  held_low,
  input  logic        undo,
  output logic [20:0] patched_x_next,
  output logic [10:0] stage_count,
  output logic [20:0] held_x_next,
  output logic [1:0]  held_low_next,
  output logic        undo_next,
  output logic        x_gate
);

  logic [9:0]  held_index;
  logic [1:0]  previous_low;
  logic        held_stored;
  logic        held_filler;
  logic [10:0] held_rise;
  logic        held_jump;
  logic        discard;

  // Take back the count of a discarded column
  assign held_index = fill_bank ? odd_entry : even_entry;
  assign stage_count = undo ? {1'b0, held_index} : entry_count;

  // Keep L and the count's low bits from before each column
  // first_valid_n is low when column 0 of a profile arrives, point_valid
  // high and the column index zero: the layout takes it from the base's own
  // logic, where it loads the point buffer's bank register. Every use of
  // column 0 below comes with point_valid: the held values load only at
  // point_valid, and a discard needs mark_next high with the gap mark low,
  // which the gap mark register holds only at point_valid.
  assign previous_low = first_valid_n ? stage_count[1:0] : 2'd0;
  assign held_x_next = point_valid ? (first_valid_n ? last_x : -21'sd1056) : held_x;
  assign held_low_next = point_valid ? previous_low : held_low;

  // Judge the column stored last
  // mark_next is the gap mark register's data input, which the layout does
  // not hold between columns, since synthesis gated that register's clock
  // with point_valid. The RTL's discard needs point_valid too, through its
  // held mark_next, so point_valid enters the discard here.
  assign held_stored = !undo && (stage_count[1:0] != held_low);
  assign held_filler = stage_count[0] == held_low[0];
  assign held_rise = held_low[0] ? odd_rise : even_rise;
  assign held_jump = held_filler || ({1'b0, held_rise} > max_gap);
  assign discard = point_valid && first_valid_n && held_stored && held_jump && (point_confidence != 4'd0) && !gap_mark && mark_next;

  // Put L back at once and take the count back in the next cycle
  assign patched_x_next = discard ? held_x : last_x_next;
  assign undo_next = point_valid ? discard : undo;

  // Open L's clock gates at a discard too
  // x_update is their enable in the base, high at a store or at column 0.
  assign x_gate = x_update || discard;

endmodule
