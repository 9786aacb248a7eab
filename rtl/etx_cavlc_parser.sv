// CAVLC parser of the lane: bit reader, header parser, slice data parser
// and the queues to the binarizer and the coefficient store.
//
// The header parser owns a NAL from its first word to NAL_END and hands the
// bit reader and the element queue to the slice data parser between
// SLICE_START and the end of the slice. RAW bits and Exp-Golomb values take
// their final form in a register stage after the parsers, off the bit
// reader's loop.
module etx_cavlc_parser
  import etx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clock_on,
  output logic         clock_needed,
  output logic         busy,
  output logic         coef_flush,

  // Input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  input  logic [5:0]   in_channel,
  input  logic [7:0]   in_ticket,

  // Turn and parameter word
  output logic         hdr_req,
  output logic [5:0]   hdr_channel,
  output logic [7:0]   hdr_ticket,
  input  logic         hdr_grant,
  input  logic         prm_rvalid,
  input  logic [255:0] prm_rdata,
  output logic         prm_wreq,
  output logic [255:0] prm_wdata,
  input  logic         prm_wack,
  output logic         hdr_release,

  // Element stream
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [4:0]   elem_kind,
  output logic [31:0]  elem_value,
  output logic [7:0]   elem_aux,

  // Coefficient store
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_close,
  output logic         cw_8x8,
  output logic [1:0]   cw_part,
  output logic         cw_level_valid,
  output logic [3:0]   cw_rank,
  output logic [15:0]  cw_level,
  output logic [15:0]  cw_mask,

  // Events
  output logic         evt_slice_dropped,
  output logic         evt_slice_error,
  output logic         evt_pass_through,
  output logic         evt_out_of_scope,
  output logic [5:0]   evt_channel,

  // Neighbor unit
  output logic         nb_setup,
  output logic [19:0]  nb_first_mb,
  output logic [7:0]   nb_width_minus1,
  output logic         nb_slice_end,
  input  logic         nb_ready,
  output logic         mb_start,
  output logic         nb_mb_end,
  output logic         nb_set_skip,
  output logic         nb_set_type,
  output logic [3:0]   nb_type_bits,
  output logic         nb_set_transform,
  output logic         nb_transform_value,
  output logic         nb_set_cbp,
  output logic [5:0]   nb_cbp_value,
  output logic         nb_set_chroma,
  output logic         nb_chroma_nonzero,
  output logic         nb_set_qp,
  output logic         nb_qp_nonzero,
  output logic         nb_set_ref,
  output logic         nb_ref_positive,
  output logic         nb_set_mvd,
  output logic         nb_mvd_component,
  output logic [6:0]   nb_mvd_magnitude,
  output logic         nb_set_total,
  output logic [4:0]   nb_total_value,
  output logic [4:0]   nb_block,
  output logic [1:0]   nb_part_x,
  output logic [1:0]   nb_part_y,
  output logic [1:0]   nb_part_width,
  output logic [1:0]   nb_part_height,
  input  logic [4:0]   nb_nc,
  input  logic [1:0]   ctx_skip,
  input  logic [1:0]   ctx_mb_type,
  input  logic [1:0]   ctx_transform,
  input  logic [7:0]   ctx_cbp,
  input  logic [1:0]   ctx_chroma,
  input  logic         ctx_qp,
  input  logic [1:0]   ctx_ref,
  input  logic [1:0]   ctx_mvd_x,
  input  logic [1:0]   ctx_mvd_y,
  input  logic [1:0]   ctx_coded
);

  // Bit reader
  logic        nal_present;
  logic [5:0]  nal_channel;
  logic [7:0]  nal_ticket;
  logic [63:0] window;
  logic        window_valid;
  logic        end_held;
  logic [9:0]  bits_left;
  logic [10:0] data_left;
  logic        more_data;
  logic [5:0]  bit_offset;
  logic        hold_full;
  logic        consume;
  logic [6:0]  length;
  logic        crosses;
  logic        hold;
  logic        rewind;
  logic        finish;

  etx_bit_reader u_bit_reader (
    .clk          (clk),
    .rst          (rst),
    .clock_on     (clock_on),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_bytes     (in_bytes),
    .in_channel   (in_channel),
    .in_ticket    (in_ticket),
    .nal_present  (nal_present),
    .nal_channel  (nal_channel),
    .nal_ticket   (nal_ticket),
    .window       (window),
    .window_valid (window_valid),
    .end_held     (end_held),
    .bits_left    (bits_left),
    .data_left    (data_left),
    .more_data    (more_data),
    .bit_offset   (bit_offset),
    .hold_full    (hold_full),
    .consume      (consume),
    .length       (length),
    .crosses      (crosses),
    .hold         (hold),
    .rewind       (rewind),
    .finish       (finish)
  );

  // Exp-Golomb decode of the window, shared by both parsers
  logic [5:0]  zeros;
  logic [6:0]  code_length;
  logic [31:0] code_num;
  logic [31:0] code_plus_one;
  logic        code_valid;

  etx_exp_golomb u_exp_golomb (
    .window      (window),
    .zeros       (zeros),
    .code_length (code_length),
    .code_num      (code_num),
    .code_plus_one (code_plus_one),
    .valid         (code_valid)
  );

  // Queue room, from registered counts only. Sixteen elements let the front
  // reach the next 8x8-transform macroblock's luma residual while the
  // binarizer still codes the chroma of the one before.
  localparam int ELEMENT_DEPTH = 16;

  logic [4:0] elem_count;
  logic [1:0] cw_count;
  logic       stage_valid;
  logic       elem_room;
  logic       coef_room;
  logic       room;

  // A push needs the stage and the queue together below the depth, so the
  // queue cannot overflow
  assign elem_room = {1'b0, elem_count} + {5'd0, stage_valid} < 6'(ELEMENT_DEPTH);
  assign coef_room = cw_count <= 2'd1;
  assign room = elem_room && coef_room;

  logic queues_empty;

  assign queues_empty = !stage_valid && elem_count == 5'd0 && cw_count == 2'd0;

  // Header parser
  logic        header_consume;
  logic [6:0]  header_length;
  logic        header_crosses;
  logic        header_push;
  logic [4:0]  header_kind;
  logic [31:0] header_value;
  logic [7:0]  header_aux;
  logic [1:0]  header_form;
  logic        slice_active;
  logic        slice_start;
  logic        p_slice;
  logic [4:0]  num_ref_minus1;
  logic        transform_mode;
  logic [20:0] mbs_in_picture;
  logic        slice_done;
  logic        slice_failed;
  logic        header_busy;

  etx_header_parser u_header (
    .clk               (clk),
    .rst               (rst),
    .nal_present       (nal_present),
    .nal_channel       (nal_channel),
    .nal_ticket        (nal_ticket),
    .window            (window),
    .window_valid      (window_valid),
    .end_held          (end_held),
    .bits_left         (bits_left),
    .data_left         (data_left),
    .more_data         (more_data),
    .hold_full         (hold_full),
    .bit_offset        (bit_offset),
    .consume           (header_consume),
    .length            (header_length),
    .crosses           (header_crosses),
    .hold              (hold),
    .rewind            (rewind),
    .finish            (finish),
    .zeros             (zeros),
    .code_length       (code_length),
    .code_num          (code_num),
    .code_plus_one     (code_plus_one),
    .code_valid        (code_valid),
    .hdr_req           (hdr_req),
    .hdr_channel       (hdr_channel),
    .hdr_ticket        (hdr_ticket),
    .hdr_grant         (hdr_grant),
    .prm_rvalid        (prm_rvalid),
    .prm_rdata         (prm_rdata),
    .prm_wreq          (prm_wreq),
    .prm_wdata         (prm_wdata),
    .prm_wack          (prm_wack),
    .hdr_release       (hdr_release),
    .room              (room),
    .elem_push         (header_push),
    .elem_kind         (header_kind),
    .elem_value        (header_value),
    .elem_aux          (header_aux),
    .elem_form         (header_form),
    .slice_active      (slice_active),
    .slice_start       (slice_start),
    .p_slice           (p_slice),
    .num_ref_minus1    (num_ref_minus1),
    .transform_mode    (transform_mode),
    .mbs_in_picture    (mbs_in_picture),
    .slice_done        (slice_done),
    .slice_failed      (slice_failed),
    .queues_empty      (queues_empty),
    .coef_flush        (coef_flush),
    .nb_setup          (nb_setup),
    .first_mb          (nb_first_mb),
    .width_minus1      (nb_width_minus1),
    .nb_ready          (nb_ready),
    .evt_slice_dropped (evt_slice_dropped),
    .evt_slice_error   (evt_slice_error),
    .evt_pass_through  (evt_pass_through),
    .evt_out_of_scope  (evt_out_of_scope),
    .evt_channel       (evt_channel),
    .busy              (header_busy)
  );

  // Slice data parser
  logic        data_consume;
  logic [6:0]  data_length;
  logic        data_crosses;
  logic        data_push;
  logic [4:0]  data_kind;
  logic [31:0] data_value;
  logic [7:0]  data_aux;
  logic [1:0]  data_form;
  logic        coef_push;
  logic        coef_close;
  logic        coef_8x8;
  logic [1:0]  coef_part;
  logic        coef_level_valid;
  logic [3:0]  coef_rank;
  logic [15:0] coef_level;
  logic [15:0] coef_mask;

  etx_slice_data_parser u_slice_data (
    .clk                (clk),
    .rst                (rst),
    .start              (slice_start),
    .p_slice            (p_slice),
    .num_ref_minus1     (num_ref_minus1),
    .transform_mode     (transform_mode),
    .mbs_in_picture     (mbs_in_picture),
    .first_mb           (nb_first_mb),
    .done               (slice_done),
    .failed             (slice_failed),
    .window             (window),
    .window_valid       (window_valid),
    .end_held           (end_held),
    .data_left          (data_left),
    .more_data          (more_data),
    .bit_offset         (bit_offset),
    .consume            (data_consume),
    .length             (data_length),
    .crosses            (data_crosses),
    .zeros              (zeros),
    .code_length        (code_length),
    .code_plus_one      (code_plus_one),
    .code_valid         (code_valid),
    .elem_room          (elem_room),
    .coef_room          (coef_room),
    .elem_push          (data_push),
    .elem_kind          (data_kind),
    .elem_value         (data_value),
    .elem_aux           (data_aux),
    .elem_form          (data_form),
    .cw_push            (coef_push),
    .cw_close           (coef_close),
    .cw_8x8             (coef_8x8),
    .cw_part            (coef_part),
    .cw_level_valid     (coef_level_valid),
    .cw_rank            (coef_rank),
    .cw_level           (coef_level),
    .cw_mask            (coef_mask),
    .mb_start           (mb_start),
    .nb_mb_end          (nb_mb_end),
    .nb_set_skip        (nb_set_skip),
    .nb_set_type        (nb_set_type),
    .nb_type_bits       (nb_type_bits),
    .nb_set_transform   (nb_set_transform),
    .nb_transform_value (nb_transform_value),
    .nb_set_cbp         (nb_set_cbp),
    .nb_cbp_value       (nb_cbp_value),
    .nb_set_chroma      (nb_set_chroma),
    .nb_chroma_nonzero  (nb_chroma_nonzero),
    .nb_set_qp          (nb_set_qp),
    .nb_qp_nonzero      (nb_qp_nonzero),
    .nb_set_ref         (nb_set_ref),
    .nb_ref_positive    (nb_ref_positive),
    .nb_set_mvd         (nb_set_mvd),
    .nb_mvd_component   (nb_mvd_component),
    .nb_mvd_magnitude   (nb_mvd_magnitude),
    .nb_set_total       (nb_set_total),
    .nb_total_value     (nb_total_value),
    .nb_block           (nb_block),
    .nb_part_x          (nb_part_x),
    .nb_part_y          (nb_part_y),
    .nb_part_width      (nb_part_width),
    .nb_part_height     (nb_part_height),
    .nb_nc              (nb_nc),
    .ctx_skip           (ctx_skip),
    .ctx_mb_type        (ctx_mb_type),
    .ctx_transform      (ctx_transform),
    .ctx_cbp            (ctx_cbp),
    .ctx_chroma         (ctx_chroma),
    .ctx_qp             (ctx_qp),
    .ctx_ref            (ctx_ref),
    .ctx_mvd_x          (ctx_mvd_x),
    .ctx_mvd_y          (ctx_mvd_y),
    .ctx_coded          (ctx_coded)
  );

  assign nb_slice_end = slice_done;

  // Reader use
  assign consume = slice_active ? data_consume : header_consume;
  assign length = slice_active ? data_length : header_length;
  assign crosses = slice_active ? data_crosses : header_crosses;

  // Element stage: RAW bits arrive left-aligned and leave right-aligned, and
  // Exp-Golomb values arrive as codeNum + 1 and are converted here, a cycle
  // after the decode
  localparam logic [1:0] FORM_RAW = 2'd1;
  localparam logic [1:0] FORM_UE = 2'd2;
  localparam logic [1:0] FORM_SE = 2'd3;

  logic [1:0]  stage_form;
  logic [4:0]  stage_kind;
  logic [31:0] stage_value;
  logic [7:0]  stage_aux;
  logic [31:0] aligned_value;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= slice_active ? data_push : header_push;
  end

  always_ff @(posedge clk) begin
    if (slice_active) begin
      stage_kind <= data_kind;
      stage_value <= data_value;
      stage_aux <= data_aux;
      stage_form <= data_form;
    end else begin
      stage_kind <= header_kind;
      stage_value <= header_value;
      stage_aux <= header_aux;
      stage_form <= header_form;
    end
  end

  always_comb begin
    case (stage_form)
      FORM_RAW: aligned_value = stage_value >> (6'd32 - stage_aux[5:0]);
      FORM_UE: aligned_value = stage_value - 32'd1;
      FORM_SE: aligned_value = stage_value[0] ? 32'd0 - (stage_value >> 1) : stage_value >> 1;
      default: aligned_value = stage_value;
    endcase
  end

  logic [44:0] elem_word;
  logic        elem_pop;

  etx_parser_queue #(.WIDTH(45), .DEPTH(ELEMENT_DEPTH)) u_element_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (stage_valid),
    .push_data ({stage_kind, aligned_value, stage_aux}),
    .out_valid (elem_valid),
    .out_ready (elem_pop),
    .out_data  (elem_word),
    .count     (elem_count)
  );

  // An entry of intra prediction modes leaves as four elements
  logic       modes_entry;
  logic [1:0] mode_part;

  assign modes_entry = elem_word[44:40] == ELEM_INTRA_MODE;
  assign elem_pop = elem_ready && (!modes_entry || mode_part == 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      mode_part <= 2'd0;
    else if (elem_valid && elem_ready && modes_entry)
      mode_part <= mode_part + 2'd1;
  end

  assign elem_kind = elem_word[44:40];
  assign elem_value = modes_entry ? {28'd0, elem_word[8 + 4 * mode_part +: 4]} : elem_word[39:8];
  assign elem_aux = elem_word[7:0];

  // Coefficient writes
  logic [40:0] coef_word;

  etx_parser_queue #(.WIDTH(41), .DEPTH(2)) u_coefficient_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (coef_push),
    .push_data ({coef_8x8, coef_close, coef_part, coef_level_valid, coef_rank, coef_level, coef_mask}),
    .out_valid (cw_valid),
    .out_ready (cw_ready),
    .out_data  (coef_word),
    .count     (cw_count)
  );

  assign cw_8x8 = coef_word[40];
  assign cw_close = coef_word[39];
  assign cw_part = coef_word[38:37];
  assign cw_level_valid = coef_word[36];
  assign cw_rank = coef_word[35:32];
  assign cw_level = coef_word[31:16];
  assign cw_mask = coef_word[15:0];

  // Clock request: a NAL in hand, words waiting or output not yet taken
  assign busy = header_busy;
  assign clock_needed = header_busy || nal_present || in_valid || stage_valid
                     || elem_count != 5'd0 || cw_count != 2'd0;

endmodule
