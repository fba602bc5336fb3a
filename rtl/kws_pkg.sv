// ------------------------------------------------------------------
// kws_pkg.sv    Network sizes and memory layout constants
// ------------------------------------------------------------------

package kws_pkg;

  // Engine width
  localparam int LANES     = 8;
  localparam int ROW_BITS  = 24 * LANES;

  // Queue entry: weight word of beat 0 and delta
  localparam int ENTRY_BITS = 19;

  // Beat kinds
  typedef enum logic [1:0] {
    BEAT_COLUMN   = 2'd0,
    BEAT_HOST_WGT = 2'd1,
    BEAT_HOST_ACC = 2'd2,
    BEAT_ROW      = 2'd3
  } beat_kind_t;

  // Input groups of a layer
  function automatic logic [2:0] input_groups(input logic [2:0] layer);
    return (layer == 3'd0) ? 3'd5 : 3'd6;
  endfunction

  // Beats of one column
  function automatic logic [2:0] column_beats(input logic [2:0] layer);
    return (layer == 3'd4) ? 3'd2 : 3'd6;
  endfunction

  // Ring slots of a layer
  function automatic logic [4:0] ring_slots(input logic [2:0] layer);
    case (layer)
      3'd0:    return 5'd4;
      3'd1:    return 5'd6;
      3'd2:    return 5'd10;
      3'd3:    return 5'd18;
      default: return 5'd2;
    endcase
  endfunction

  // Dilation of a layer
  function automatic logic [4:0] dilation(input logic [2:0] layer);
    case (layer)
      3'd0:    return 5'd1;
      3'd1:    return 5'd2;
      3'd2:    return 5'd4;
      3'd3:    return 5'd8;
      default: return 5'd0;
    endcase
  endfunction

  // First history word of a ring within the stream
  function automatic logic [7:0] ring_base(input logic [2:0] layer);
    case (layer)
      3'd0:    return 8'd0;
      3'd1:    return 8'd20;
      3'd2:    return 8'd56;
      3'd3:    return 8'd116;
      default: return 8'd224;
    endcase
  endfunction

  // First accumulator row of a layer within the stream
  function automatic logic [4:0] row_base(input logic [2:0] layer);
    case (layer)
      3'd0:    return 5'd0;
      3'd1:    return 5'd6;
      3'd2:    return 5'd12;
      3'd3:    return 5'd18;
      default: return 5'd24;
    endcase
  endfunction

  // Weight bank of a layer
  function automatic logic [1:0] weight_bank(input logic [2:0] layer);
    case (layer)
      3'd1:    return 2'd1;
      3'd2:    return 2'd2;
      3'd3:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // First weight word of a tap, base_l + k * Cin * G
  function automatic logic [9:0] tap_word(input logic [2:0] layer, input logic [1:0] tap);
    case (layer)
      3'd0:    return (tap == 2'd2) ? 10'd480 : (tap == 2'd1) ? 10'd240 : 10'd0;
      3'd4:    return 10'd720;
      default: return (tap == 2'd2) ? 10'd576 : (tap == 2'd1) ? 10'd288 : 10'd0;
    endcase
  endfunction

endpackage
