// Vector unit: command decode, the predictor list, the CU state and the two
// string queues. One command is taken from the CQ head per cycle, when both
// queues have room, and a string writes its luma entry and its chroma share at
// that edge, each only when it has elements or a marker to carry. A finished
// CU and a CTU boundary wait in marker registers and ride on the next string
// entry of each queue.
module spr_vector (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // command queue head
  input  wire        cq_valid,
  input  wire [63:0] cq_data,
  output wire        cq_pop,

  // luma string queue head
  output wire        luma_sq_valid,
  input  wire        luma_sq_pop,
  output wire        luma_sq_mark_cu,
  output wire [6:0]  luma_sq_mark_x,
  output wire [6:0]  luma_sq_mark_y,
  output wire [2:0]  luma_sq_mark_log2w,
  output wire [2:0]  luma_sq_mark_log2h,
  output wire        luma_sq_mark_ctu,
  output wire        luma_sq_slot,
  output wire [6:0]  luma_sq_cu_x,
  output wire [6:0]  luma_sq_cu_y,
  output wire [2:0]  luma_sq_cu_log2w,
  output wire [2:0]  luma_sq_cu_log2h,
  output wire [12:0] luma_sq_pos,
  output wire [12:0] luma_sq_copy,
  output wire [12:0] luma_sq_lit,
  output wire [8:0]  luma_sq_vx,
  output wire [7:0]  luma_sq_vy,
  output wire        luma_sq_drop,

  // chroma string queue head
  output wire        chroma_sq_valid,
  input  wire        chroma_sq_pop,
  output wire        chroma_sq_mark_cu,
  output wire [6:0]  chroma_sq_mark_x,
  output wire [6:0]  chroma_sq_mark_y,
  output wire [2:0]  chroma_sq_mark_log2w,
  output wire [2:0]  chroma_sq_mark_log2h,
  output wire        chroma_sq_mark_ctu,
  output wire        chroma_sq_slot,
  output wire [6:0]  chroma_sq_cu_x,
  output wire [6:0]  chroma_sq_cu_y,
  output wire [2:0]  chroma_sq_cu_log2w,
  output wire [2:0]  chroma_sq_cu_log2h,
  output wire [12:0] chroma_sq_pos,
  output wire [12:0] chroma_sq_copy,
  output wire [12:0] chroma_sq_lit,
  output wire [8:0]  chroma_sq_vx,
  output wire [7:0]  chroma_sq_vy,
  output wire        chroma_sq_drop,

  // events
  output reg         ev_string,
  output reg         ev_opcode,
  output reg         ev_cu_header,
  output reg         ev_no_cu,
  output reg         ev_pred_index,
  output reg         ev_past_cu,
  output wire        busy
);

  localparam LIST = 12;
  localparam ENTRY_BITS = 100;

  integer i;
  genvar plane;
  genvar entry;

  // queue occupancy
  reg [3:0] luma_valid;
  reg [1:0] luma_write_pointer;
  reg [1:0] luma_read_pointer;
  reg [3:0] chroma_valid;
  reg [1:0] chroma_write_pointer;
  reg [1:0] chroma_read_pointer;

  wire luma_room = ~luma_valid[luma_write_pointer];
  wire chroma_room = ~chroma_valid[chroma_write_pointer];

  // command decode
  wire [1:0] kind = cq_data[63:62];
  wire take = cq_valid & luma_room & chroma_room;
  wire take_string = take & (kind == 2'd0);
  wire take_header = take & (kind == 2'd1);
  wire take_ctu = take & (kind == 2'd2);
  wire take_reserved = take & (kind == 2'd3);

  assign cq_pop = take;

  // string fields
  wire [12:0] copy_length = cq_data[12:0];
  wire [12:0] literal_count = cq_data[25:13];
  wire        explicit_vector = cq_data[26];
  wire [3:0]  index = cq_data[30:27];
  wire [8:0]  command_vx = cq_data[39:31];
  wire [7:0]  command_vy = cq_data[47:40];

  // CU header fields
  wire [4:0] header_x4 = cq_data[4:0];
  wire [4:0] header_y4 = cq_data[9:5];
  wire [2:0] header_width_code = cq_data[12:10];
  wire [2:0] header_height_code = cq_data[15:13];

  // predictor list, most recent first
  wire [8:0]     list_vx [0:LIST-1];
  wire [7:0]     list_vy [0:LIST-1];
  reg [LIST-1:0] list_valid;

  // CU state
  reg        cu_valid;
  reg [4:0]  cu_x4;
  reg [4:0]  cu_y4;
  reg [2:0]  cu_log2w;
  reg [2:0]  cu_log2h;
  reg [6:0]  cu_width;
  reg [14:0] position;
  reg [14:0] room;
  reg        overrun;
  reg        cu_strings;
  reg        role;

  // markers for the next string
  reg       mark_cu;
  reg       mark_ctu;
  reg [4:0] mark_x4;
  reg [4:0] mark_y4;
  reg [2:0] mark_log2w;
  reg [2:0] mark_log2h;

  // list lookup
  reg [8:0]      indexed_vx;
  reg [7:0]      indexed_vy;
  reg [LIST-1:0] match;

  always @* begin
    indexed_vx = 9'd0;
    indexed_vy = 8'd0;
    for (i = 0; i < LIST; i = i + 1) begin
      if (index == i[3:0]) begin
        indexed_vx = list_vx[i];
        indexed_vy = list_vy[i];
      end
      match[i] = list_valid[i] & (list_vx[i] == command_vx) & (list_vy[i] == command_vy);
    end
  end

  wire        uses_vector = copy_length != 13'd0;
  wire [15:0] index_range = {{(16-LIST){1'b0}}, list_valid};
  wire        index_valid = index_range[index];
  wire        predictor_error = uses_vector & ~explicit_vector & ~index_valid;
  wire [8:0]  vector_x = explicit_vector ? command_vx : indexed_vx;
  wire [7:0]  vector_y = explicit_vector ? command_vy : indexed_vy;
  wire        any_match = |match;
  wire        list_update = take_string & uses_vector & ~predictor_error;

  // The front entry takes the vector, and entry j takes entry j-1 when the
  // selected or matching entry lies at j or beyond, or for an insert when
  // entry j-1 is in use.
  reg [LIST-1:0] list_load;

  always @* begin
    list_load[0] = 1'b1;
    for (i = 1; i < LIST; i = i + 1) begin
      if (!explicit_vector)
        list_load[i] = index >= i[3:0];
      else if (any_match)
        list_load[i] = |(match >> i);
      else
        list_load[i] = list_valid[i-1];
    end
  end

  generate
    for (entry = 0; entry < LIST; entry = entry + 1) begin : list_entry
      reg [8:0] vx;
      reg [7:0] vy;
      wire      entry_clock;

      spr_clock_gate u_gate (
        .clk     (clk),
        .en      (list_update & list_load[entry]),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      if (entry == 0) begin : front
        always @(posedge entry_clock) begin
          vx <= vector_x;
          vy <= vector_y;
        end
      end else begin : behind
        always @(posedge entry_clock) begin
          vx <= list_vx[entry-1];
          vy <= list_vy[entry-1];
        end
      end

      assign list_vx[entry] = vx;
      assign list_vy[entry] = vy;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      list_valid <= {LIST{1'b0}};
    else if (list_update & explicit_vector & ~any_match)
      list_valid <= {list_valid[LIST-2:0], 1'b1};
  end

  // scan position
  wire [14:0] copy_end = position + {2'd0, copy_length};
  wire [14:0] string_end = copy_end + {2'd0, literal_count};
  wire [15:0] room_after = {1'b0, room} - {3'd0, copy_length} - {3'd0, literal_count};
  wire        beyond_cu = room_after[15];
  wire        past_cu = cu_valid & (overrun | beyond_cu);
  wire        drop = ~cu_valid | predictor_error | past_cu;

  // CU header check
  reg [3:0] x_align_mask;
  reg [3:0] y_align_mask;

  always @* begin
    case (header_width_code)
      3'd0: x_align_mask = 4'b0000;
      3'd1: x_align_mask = 4'b0001;
      3'd2: x_align_mask = 4'b0011;
      3'd3: x_align_mask = 4'b0111;
      default: x_align_mask = 4'b1111;
    endcase
    case (header_height_code)
      3'd0: y_align_mask = 4'b0000;
      3'd1: y_align_mask = 4'b0001;
      3'd2: y_align_mask = 4'b0011;
      3'd3: y_align_mask = 4'b0111;
      default: y_align_mask = 4'b1111;
    endcase
  end

  wire       header_sizes_ok = (header_width_code <= 3'd4) & (header_height_code <= 3'd4);
  wire       header_aligned = ((header_x4[3:0] & x_align_mask) == 4'd0) & ((header_y4[3:0] & y_align_mask) == 4'd0);
  wire       header_ok = header_sizes_ok & header_aligned;
  wire [2:0] header_log2w = header_width_code + 3'd2;
  wire [2:0] header_log2h = header_height_code + 3'd2;

  // CU state update
  // A rejected header or a CTU boundary leaves no current CU but keeps the
  // geometry and the scan position, so that a string without a CU still
  // counts its chroma literals in a defined raster.
  always @(posedge clk) begin
    if (rst) begin
      cu_valid <= 1'b0;
      cu_x4 <= 5'd0;
      cu_y4 <= 5'd0;
      cu_log2w <= 3'd2;
      cu_log2h <= 3'd2;
      cu_width <= 7'd4;
      position <= 15'd0;
      room <= 15'd16;
      overrun <= 1'b0;
      cu_strings <= 1'b0;
      role <= 1'b0;
    end else if (take_string) begin
      position <= string_end;
      room <= room_after[14:0];
      overrun <= overrun | beyond_cu;
      cu_strings <= 1'b1;
    end else if (take_header) begin
      cu_valid <= header_ok;
      cu_strings <= 1'b0;
      if (header_ok) begin
        cu_x4 <= header_x4;
        cu_y4 <= header_y4;
        cu_log2w <= header_log2w;
        cu_log2h <= header_log2h;
        cu_width <= 7'd1 << header_log2w;
        position <= 15'd0;
        room <= 15'd1 << ({1'b0, header_log2w} + {1'b0, header_log2h});
        overrun <= 1'b0;
      end
    end else if (take_ctu) begin
      cu_valid <= 1'b0;
      cu_strings <= 1'b0;
      role <= ~role;
    end
  end

  // markers
  // A CU is marked only when it took a string, since the string that carried
  // the previous mark has then left and the marker register is free.
  always @(posedge clk) begin
    if (rst) begin
      mark_cu <= 1'b0;
      mark_ctu <= 1'b0;
    end else if (take_string) begin
      mark_cu <= 1'b0;
      mark_ctu <= 1'b0;
    end else if (take_header) begin
      if (cu_valid & cu_strings)
        mark_cu <= 1'b1;
    end else if (take_ctu) begin
      mark_cu <= 1'b0;
      mark_ctu <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (take_header & cu_valid & cu_strings) begin
      mark_x4 <= cu_x4;
      mark_y4 <= cu_y4;
      mark_log2w <= cu_log2w;
      mark_log2h <= cu_log2h;
    end
  end

  // luma entry
  wire [ENTRY_BITS-1:0] luma_entry = {
    mark_cu, mark_x4, 2'b00, mark_y4, 2'b00, mark_log2w, mark_log2h, mark_ctu,
    role, cu_x4, 2'b00, cu_y4, 2'b00, cu_log2w, cu_log2h,
    position[12:0], copy_length, literal_count, vector_x, vector_y, drop
  };

  // Even-even luma positions ahead of position q in a W-wide CU, modulo 2^13.
  // Rows below the CU continue its raster, and a position that has wrapped at
  // 2^15 gives the same count modulo 2^13, so differences stay exact.
  function [12:0] even_even;
    input [14:0] q;
    input [6:0]  width;
    reg   [14:1] column_mask;
    reg          odd_row;
    reg   [12:0] row_part;
    reg   [12:0] column_part;
    begin
      column_mask = {8'd0, width[6:1] - 6'd1};
      odd_row = |(q[6:0] & width);
      row_part = q[14:2] & ~column_mask[14:2];
      column_part = odd_row ? {8'd0, width[6:2]} : {1'b0, q[12:1] & column_mask[12:1]};
      even_even = row_part + column_part + {12'd0, ~odd_row & q[0]};
    end
  endfunction

  wire [12:0] chroma_start = even_even(position, cu_width);
  wire [12:0] chroma_copy_end = even_even(copy_end, cu_width);
  wire [12:0] chroma_string_end = even_even(string_end, cu_width);

  // chroma entry: half the CU, the even-even share and the vector floor-halved
  wire [ENTRY_BITS-1:0] chroma_entry = {
    mark_cu, 1'b0, mark_x4, 1'b0, 1'b0, mark_y4, 1'b0, mark_log2w - 3'd1, mark_log2h - 3'd1, mark_ctu,
    role, 1'b0, cu_x4, 1'b0, 1'b0, cu_y4, 1'b0, cu_log2w - 3'd1, cu_log2h - 3'd1,
    chroma_start, chroma_copy_end - chroma_start, chroma_string_end - chroma_copy_end,
    vector_x[8], vector_x[8:1], vector_y[7], vector_y[7:1], drop
  };

  // string queues
  wire [ENTRY_BITS-1:0] luma_store [0:3];
  wire [ENTRY_BITS-1:0] chroma_store [0:3];

  // An empty entry would hold its pipe's beat register for a cycle, and on
  // odd CU rows every chroma share is empty.
  wire                  markers = mark_cu | mark_ctu;
  wire                  luma_elements = (copy_length != 13'd0) | (literal_count != 13'd0);
  wire                  chroma_elements = chroma_string_end != chroma_start;
  wire                  luma_write = take_string & (luma_elements | markers);
  wire                  chroma_write = take_string & (chroma_elements | markers);

  generate
    for (plane = 0; plane < 2; plane = plane + 1) begin : queue
      for (entry = 0; entry < 4; entry = entry + 1) begin : slot
        reg [ENTRY_BITS-1:0] data;
        wire                 write;
        wire                 entry_clock;

        if (plane == 0) begin : luma
          assign write = luma_write & (luma_write_pointer == entry);
          assign luma_store[entry] = data;
        end else begin : chroma
          assign write = chroma_write & (chroma_write_pointer == entry);
          assign chroma_store[entry] = data;
        end

        spr_clock_gate u_gate (
          .clk     (clk),
          .en      (write),
          .test_en (scan_en),
          .gclk    (entry_clock)
        );

        always @(posedge entry_clock) begin
          data <= (plane == 0) ? luma_entry : chroma_entry;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      luma_valid <= 4'd0;
      luma_write_pointer <= 2'd0;
      luma_read_pointer <= 2'd0;
      chroma_valid <= 4'd0;
      chroma_write_pointer <= 2'd0;
      chroma_read_pointer <= 2'd0;
    end else begin
      if (luma_write) begin
        luma_valid[luma_write_pointer] <= 1'b1;
        luma_write_pointer <= luma_write_pointer + 2'd1;
      end
      if (luma_sq_pop) begin
        luma_valid[luma_read_pointer] <= 1'b0;
        luma_read_pointer <= luma_read_pointer + 2'd1;
      end
      if (chroma_write) begin
        chroma_valid[chroma_write_pointer] <= 1'b1;
        chroma_write_pointer <= chroma_write_pointer + 2'd1;
      end
      if (chroma_sq_pop) begin
        chroma_valid[chroma_read_pointer] <= 1'b0;
        chroma_read_pointer <= chroma_read_pointer + 2'd1;
      end
    end
  end

  // queue heads
  wire [ENTRY_BITS-1:0] luma_head = luma_store[luma_read_pointer];
  wire [ENTRY_BITS-1:0] chroma_head = chroma_store[chroma_read_pointer];

  assign luma_sq_valid = luma_valid[luma_read_pointer];
  assign {luma_sq_mark_cu, luma_sq_mark_x, luma_sq_mark_y, luma_sq_mark_log2w, luma_sq_mark_log2h, luma_sq_mark_ctu,
          luma_sq_slot, luma_sq_cu_x, luma_sq_cu_y, luma_sq_cu_log2w, luma_sq_cu_log2h,
          luma_sq_pos, luma_sq_copy, luma_sq_lit, luma_sq_vx, luma_sq_vy, luma_sq_drop} = luma_head;

  assign chroma_sq_valid = chroma_valid[chroma_read_pointer];
  assign {chroma_sq_mark_cu, chroma_sq_mark_x, chroma_sq_mark_y, chroma_sq_mark_log2w, chroma_sq_mark_log2h, chroma_sq_mark_ctu,
          chroma_sq_slot, chroma_sq_cu_x, chroma_sq_cu_y, chroma_sq_cu_log2w, chroma_sq_cu_log2h,
          chroma_sq_pos, chroma_sq_copy, chroma_sq_lit, chroma_sq_vx, chroma_sq_vy, chroma_sq_drop} = chroma_head;

  // events
  always @(posedge clk) begin
    if (rst) begin
      ev_string <= 1'b0;
      ev_opcode <= 1'b0;
      ev_cu_header <= 1'b0;
      ev_no_cu <= 1'b0;
      ev_pred_index <= 1'b0;
      ev_past_cu <= 1'b0;
    end else begin
      ev_string <= take_string;
      ev_opcode <= take_reserved;
      ev_cu_header <= take_header & ~header_ok;
      ev_no_cu <= take_string & ~cu_valid;
      ev_pred_index <= take_string & predictor_error;
      ev_past_cu <= take_string & past_cu;
    end
  end

  assign busy = (|luma_valid) | (|chroma_valid);

endmodule
