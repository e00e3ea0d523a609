// ===========================================================================
// header_walker.sv : IPv6 extension header walk, outer and inner
// ===========================================================================

module header_walker
  import xlat_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [7:0]    start_next_header,
  input  logic [1:0]    start_class,
  input  logic [15:0]   readable,

  input  logic [1023:0] data,
  input  logic [31:0]   classes,
  input  logic [79:0]   nexts,
  input  logic [255:0]  unit_sums,
  input  logic [47:0]   unit_flags,
  input  logic [63:0]   extra_unit,
  input  logic          extra_valid,

  // Outer walk
  output logic [4:0]    outer_upper_unit,
  output logic [7:0]    outer_extension_bytes,
  output logic [7:0]    outer_upper_protocol,
  output logic          outer_chain_fail,
  output logic          outer_truncated,
  output logic          outer_fragment,
  output logic [63:0]   outer_fragment_header,
  output logic [63:0]   upper_header,
  output logic          upper_missing,
  output logic          outer_icmp_error,

  // ICMPv6 error found: its inner header and inner walk
  output logic          inner_found_now,
  output logic [319:0]  inner_header,
  output logic [4:0]    inner_upper_unit,
  output logic [7:0]    inner_extension_bytes,
  output logic [7:0]    inner_upper_protocol,
  output logic          inner_chain_fail,
  output logic          inner_truncated,
  output logic          inner_fragment,
  output logic [63:0]   inner_fragment_header,
  output logic [31:0]   inner_old_sum
);

  // -------------------------------------------------------------------------
  // Unit tables
  // -------------------------------------------------------------------------

  function automatic logic [63:0] unit_data(input logic [4:0] index);
    return data[64*index[3:0] +: 64];
  endfunction

  // -------------------------------------------------------------------------
  // Walk state
  // -------------------------------------------------------------------------

  logic [15:0] readable_units;
  logic [15:0] readable_now;

  typedef struct packed {
    logic       finished;
    logic [4:0] position;
    logic [1:0] class_now;
    logic [7:0] next_header;
    logic [3:0] count;
    logic       chain_fail;
    logic       truncated;
    logic       fragment;
    logic       later_fragment;
    logic [4:0] fragment_unit;
  } walk_t;

  // One header per step: a skipped header moves by its length, a fragment
  // header by one unit, and any other value ends the walk.
  function automatic walk_t walk_step(input walk_t now);
    walk_t after;
    after = now;
    if (!now.finished) begin
      if (now.class_now == CLASS_OTHER) begin
        after.finished   = 1'b1;
        after.chain_fail = now.position > 5'd16;
      end else if (now.position >= 5'd16 || now.count == 4'd11) begin
        after.finished   = 1'b1;
        after.chain_fail = 1'b1;
      end else if (!readable_now[now.position[3:0]]) begin
        after.finished  = 1'b1;
        after.truncated = 1'b1;
      end else begin
        if (now.class_now == CLASS_FRAGMENT) begin
          after.fragment       = 1'b1;
          after.later_fragment = unit_flags[3*now.position[3:0] + 2];
          after.fragment_unit  = now.position;
          after.position       = now.position + 5'd1;
        end else begin
          after.position = nexts[5*now.position[3:0] +: 5];
        end
        after.class_now   = classes[2*now.position[3:0] +: 2];
        after.next_header = data[64*now.position[3:0] +: 8];
        after.count       = now.count + 4'd1;
      end
    end
    return after;
  endfunction

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_OUTER,
    PHASE_OUTER_END,
    PHASE_INNER,
    PHASE_INNER_END,
    PHASE_DONE
  } phase_t;

  phase_t      phase;
  walk_t       walk;
  walk_t       begin_walk;
  walk_t  first_step;
  walk_t  second_step;
  walk_t  inner_start;

  assign readable_now = start ? readable : readable_units;

  always_comb begin
    begin_walk             = '0;
    begin_walk.position    = 5'd5;
    begin_walk.class_now   = start_class;
    begin_walk.next_header = start_next_header;
  end

  // The first two steps are taken in the start cycle itself
  walk_t walk_now;
  walk_t walk_next;
  logic  walk_load;

  assign walk_now    = start ? begin_walk : walk;
  assign first_step  = walk_step(walk_now);
  assign second_step = walk_step(first_step);

  // -------------------------------------------------------------------------
  // Fragment header taken as it is passed
  // -------------------------------------------------------------------------

  logic        fragment_seen;
  logic [63:0] fragment_taken;
  logic        fragment_pending;
  logic [4:0]  fragment_unit;
  logic [63:0] fragment_now;

  // The later of two fragment headers in one cycle wins, as in a serial walk
  logic       fragment_first;
  logic       fragment_second;
  logic [4:0] fragment_position;

  assign fragment_first     = ~walk_now.finished & (walk_now.class_now == CLASS_FRAGMENT) & ~first_step.truncated & ~first_step.chain_fail;
  assign fragment_second    = ~first_step.finished & (first_step.class_now == CLASS_FRAGMENT) & ~second_step.truncated & ~second_step.chain_fail;
  assign fragment_seen      = fragment_first | fragment_second;
  assign fragment_position  = fragment_second ? first_step.position : walk_now.position;

  // The header's unit is read a cycle after it is passed, from a
  // registered position, while the buffer still holds it
  assign fragment_now = fragment_pending ? unit_data(fragment_unit) : fragment_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_pending <= 1'b0;
    end else begin
      fragment_pending <= (start || phase == PHASE_OUTER || phase == PHASE_INNER) & fragment_seen;
    end
    if (fragment_seen) begin
      fragment_unit <= fragment_position;
    end
    if (fragment_pending) begin
      fragment_taken <= unit_data(fragment_unit);
    end
  end

  // -------------------------------------------------------------------------
  // End of the outer walk
  // -------------------------------------------------------------------------

  logic [4:0]  upper_unit;
  logic [63:0] upper_data;
  logic        icmp_error_type;
  logic [4:0]  inner_unit;
  logic [4:0]  inner_end_unit;
  logic [7:0]  inner_next_header;

  assign upper_unit        = walk.position;

  // The upper-layer header select is driven by copies of the walk position,
  // one per 16-bit slice of the header, since the single position register
  // drove all 64 bits of the 17-unit select through a buffer tree (the
  // worst setup path of run 14). Each copy is a keep_reg that loads with
  // the walk register and clears with it on reset, so that it always holds
  // the same value as walk.position.
  localparam int UPPER_SLICES = 4;

  logic [4:0] upper_position [UPPER_SLICES];

  for (genvar s = 0; s < UPPER_SLICES; s++) begin : g_upper_slice
    keep_reg #(.WIDTH(5), .ENABLE(1'b1), .RESET(1'b1)) u_position_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (walk_load),
      .d     (walk_next.position),
      .q     (upper_position[s])
    );

    assign upper_data[16*s +: 16] = (upper_position[s] == 5'd16) ? extra_unit[16*s +: 16]
                                                                  : data[64*upper_position[s][3:0] + 16*s +: 16];
  end
  // The error type test comes from the capture's per-unit flags, to keep
  // the data select off the hand-over path
  assign icmp_error_type   = (walk.next_header == 8'd58) & ~walk.later_fragment
                           & ((upper_unit == 5'd16) ? (extra_valid & (extra_unit[7:0] >= 8'd1) & (extra_unit[7:0] <= 8'd4))
                                                    : unit_flags[3*upper_unit[3:0] + 1]);
  assign inner_unit        = upper_unit + 5'd1;
  assign inner_end_unit    = upper_unit + 5'd6;
  assign inner_next_header = data[64*inner_unit[3:0] + 48 +: 8];

  // The inner header is handed over as the outer walk ends, in the cycle
  // in which the buffer is sure to hold it. It is taken only when it lies
  // in units 6 to 15.
  logic         inner_start_now;
  logic [319:0] inner_data;

  assign inner_start_now = ~walk.chain_fail & ~walk.truncated & icmp_error_type & (upper_unit <= 5'd10)
                         & readable_units[upper_unit[3:0] + 4'd5];
  assign inner_found_now = (phase == PHASE_OUTER_END) & inner_start_now;

  assign inner_header    = inner_data;

  always_comb begin
    case (upper_unit)
      5'd5:    inner_data = data[384 +: 320];
      5'd6:    inner_data = data[448 +: 320];
      5'd7:    inner_data = data[512 +: 320];
      5'd8:    inner_data = data[576 +: 320];
      5'd9:    inner_data = data[640 +: 320];
      default: inner_data = data[704 +: 320];
    endcase
  end

  always_comb begin
    inner_start             = '0;
    inner_start.position    = inner_end_unit;
    inner_start.class_now   = header_class(inner_next_header);
    inner_start.next_header = inner_next_header;
  end

  // -------------------------------------------------------------------------
  // Inner header sum
  // -------------------------------------------------------------------------

  // The old inner header and its extension headers are the units from the
  // inner header up to the inner upper-layer header. The inner header
  // starts at unit 6 at the earliest, so units 6 to 15 are summed.
  logic [9:0]   sum_mask;
  logic [159:0] masked_sums;
  logic [15:0]  masked_a;
  logic [15:0]  masked_b;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      sum_mask[k] = (5'(k + 6) > outer_upper_unit) & (5'(k + 6) < walk.position);
    end
  end

  for (genvar k = 0; k < 10; k++) begin : g_mask
    assign masked_sums[16*k +: 16] = sum_mask[k] ? unit_sums[16*(k+6) +: 16] : 16'd0;
  end

  csum_tree #(.WORDS(10)) u_inner_sum (
    .words (masked_sums),
    .sum_a (masked_a),
    .sum_b (masked_b)
  );

  // -------------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------------

  // An upper-layer header at byte 128 lies in beat 4, which a source gap can
  // hold back past the end of the walk. The outer end waits for it through
  // the fourth cycle after the start and takes it as missing in the fifth,
  // the last cycle before the next packet on this buffer can start a walk.
  logic [2:0] start_age;
  logic       extra_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_age <= 3'd7;
    end else if (start) begin
      start_age <= 3'd1;
    end else if (start_age != 3'd7) begin
      start_age <= start_age + 3'd1;
    end
  end

  assign extra_wait = (phase == PHASE_OUTER_END) & (upper_unit == 5'd16) & ~extra_valid & (start_age < 3'd5);

  // The walk register loads the two steps of a start or walk cycle, or the
  // inner header's start as the outer walk ends
  always_comb begin
    walk_load = 1'b0;
    walk_next = second_step;
    if (start) begin
      walk_load = 1'b1;
    end else begin
      case (phase)
        PHASE_OUTER, PHASE_INNER: begin
          walk_load = 1'b1;
        end
        PHASE_OUTER_END: begin
          if (inner_start_now) begin
            walk_load = 1'b1;
            walk_next = inner_start;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= '0;
    end else if (walk_load) begin
      walk <= walk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase              <= PHASE_IDLE;
    end else if (start) begin
      phase                <= phase_t'(second_step.finished ? PHASE_OUTER_END : PHASE_OUTER);
      readable_units       <= readable;
    end else if (!extra_wait) begin
      case (phase)
        PHASE_OUTER, PHASE_INNER: begin
          if (second_step.finished) begin
            phase <= phase_t'((phase == PHASE_OUTER) ? PHASE_OUTER_END : PHASE_INNER_END);
          end
        end

        PHASE_OUTER_END: begin
          outer_fragment        <= walk.fragment;
          outer_fragment_header <= fragment_now;
          outer_upper_unit     <= walk.position;
          outer_extension_bytes <= {walk.position - 5'd5, 3'b000};
          outer_upper_protocol <= walk.next_header;
          outer_chain_fail     <= walk.chain_fail;
          outer_truncated      <= walk.truncated;
          upper_header         <= upper_data;
          outer_icmp_error     <= icmp_error_type & ~walk.chain_fail & ~walk.truncated;
          upper_missing        <= (upper_unit == 5'd16) & ~extra_valid;
          if (inner_start_now) begin
            phase              <= PHASE_INNER;
          end else begin
            inner_fragment   <= 1'b0;
            inner_chain_fail <= 1'b0;
            inner_truncated  <= 1'b0;
            phase            <= PHASE_DONE;
          end
        end

        PHASE_INNER_END: begin
          inner_fragment        <= walk.fragment;
          inner_fragment_header <= fragment_now;
          inner_upper_unit     <= walk.position;
          inner_extension_bytes <= {walk.position - outer_upper_unit - 5'd6, 3'b000};
          inner_upper_protocol <= walk.next_header;
          inner_chain_fail     <= walk.chain_fail;
          inner_truncated      <= walk.truncated;
          inner_old_sum        <= {masked_a, masked_b};
          phase                <= PHASE_DONE;
        end

        default: begin
        end
      endcase
    end
  end

endmodule
