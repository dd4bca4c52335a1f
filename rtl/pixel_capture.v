// DDR capture of the sensor bus, line and frame sequencing and input FIFO write.
module pixel_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] pix_in_data,
    input  wire        pix_in_fv,
    input  wire        pix_in_lv,
    input  wire        core_link,
    output reg         pix_link,
    output wire        link_up,
    input  wire        geometry_request,
    input  wire [10:0] geometry_width,
    input  wire [9:0]  geometry_height,
    output reg         geometry_acknowledge,
    output reg  [10:0] frame_width,
    output wire        fifo_write,
    output wire [28:0] fifo_word,
    input  wire        fifo_full,
    output reg         row_start,
    output reg         row_last,
    output reg         frame_accepted,
    output reg         line_error_toggle,
    output reg         input_overflow_toggle
);

    wire [11:0] data_delayed;
    wire        fv_delayed;
    wire        lv_delayed;
    reg  [11:0] large_fall;
    reg         fv_fall;
    reg         lv_fall;
    reg  [11:0] pair_large;
    reg  [11:0] pair_small;
    reg         pair_fv;
    reg         pair_lv;
    reg         fv_previous;
    reg         frame_waiting;       // fv rose before the last frame ended
    reg         line_previous;
    wire        core_link_sync;
    wire        geometry_request_sync;
    wire        geometry_due;
    wire        geometry_copy;
    reg  [10:0] next_width;
    reg  [9:0]  next_height;
    reg         geometry_valid;
    reg         frame_active;
    reg  [9:0]  frame_height;
    reg  [9:0]  line_count;
    reg         last_known;
    reg         fv_fell;
    reg         pad_done;
    reg         trailing;            // frame ended, fv still high
    reg         frame_complete;
    reg         emitting;
    reg         emit_pad;
    reg  [10:0] emit_x;
    reg         line_open;
    reg  [10:0] line_timer;
    reg  [10:0] period;
    wire        sensor_line;
    wire        line_rise;
    wire        fv_rise;
    wire        accept_frame;
    wire        in_frame;
    wire [9:0]  lines_now;
    wire        last_now;
    wire [9:0]  height_now;
    wire        data_select;
    wire        line_accept;
    wire        line_drop;
    wire        fv_low;
    wire        last_line_known;
    wire        pad_start;
    wire        emit_last;
    wire        short_line;
    wire        long_line;
    wire        end_word;
    wire        word_valid;
    wire        first_pixel;
    wire [11:0] word_large;
    wire [11:0] word_small;
    wire        word_complete;

    // INPUT DELAY

    // Six cells cover the clock insertion delay at the capture registers and centre their edges in the input window
    delay_line #(.STAGES(6)) u_input_delay_data_0 (.data_in(pix_in_data[0]), .data_out(data_delayed[0]));
    delay_line #(.STAGES(6)) u_input_delay_data_1 (.data_in(pix_in_data[1]), .data_out(data_delayed[1]));
    delay_line #(.STAGES(6)) u_input_delay_data_2 (.data_in(pix_in_data[2]), .data_out(data_delayed[2]));
    delay_line #(.STAGES(6)) u_input_delay_data_3 (.data_in(pix_in_data[3]), .data_out(data_delayed[3]));
    delay_line #(.STAGES(6)) u_input_delay_data_4 (.data_in(pix_in_data[4]), .data_out(data_delayed[4]));
    delay_line #(.STAGES(6)) u_input_delay_data_5 (.data_in(pix_in_data[5]), .data_out(data_delayed[5]));
    delay_line #(.STAGES(6)) u_input_delay_data_6 (.data_in(pix_in_data[6]), .data_out(data_delayed[6]));
    delay_line #(.STAGES(6)) u_input_delay_data_7 (.data_in(pix_in_data[7]), .data_out(data_delayed[7]));
    delay_line #(.STAGES(6)) u_input_delay_data_8 (.data_in(pix_in_data[8]), .data_out(data_delayed[8]));
    delay_line #(.STAGES(6)) u_input_delay_data_9 (.data_in(pix_in_data[9]), .data_out(data_delayed[9]));
    delay_line #(.STAGES(6)) u_input_delay_data_10 (.data_in(pix_in_data[10]), .data_out(data_delayed[10]));
    delay_line #(.STAGES(6)) u_input_delay_data_11 (.data_in(pix_in_data[11]), .data_out(data_delayed[11]));
    delay_line #(.STAGES(6)) u_input_delay_fv (.data_in(pix_in_fv), .data_out(fv_delayed));
    delay_line #(.STAGES(6)) u_input_delay_lv (.data_in(pix_in_lv), .data_out(lv_delayed));

    // DDR CAPTURE

    // The sensor launches L, fv and lv on the rising edge, so they are taken half a period later
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            large_fall <= 12'd0;
            fv_fall <= 1'b0;
            lv_fall <= 1'b0;
        end else begin
            large_fall <= data_delayed;
            fv_fall <= fv_delayed;
            lv_fall <= lv_delayed;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_large <= 12'd0;
            pair_small <= 12'd0;
            pair_fv <= 1'b0;
            pair_lv <= 1'b0;
            fv_previous <= 1'b0;
            line_previous <= 1'b0;
        end else begin
            pair_large <= large_fall;
            pair_small <= data_delayed;
            pair_fv <= fv_fall;
            pair_lv <= lv_fall;
            fv_previous <= pair_fv;
            line_previous <= sensor_line;
        end
    end

    // LINK WITH THE CORE

    sync_bit u_core_link_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(core_link),
        .data_out(core_link_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_link <= 1'b0;
        end else begin
            pix_link <= core_link_sync;
        end
    end

    assign link_up = pix_link & core_link_sync;

    // GEOMETRY FROM THE CORE

    sync_bit u_geometry_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(geometry_request),
        .data_out(geometry_request_sync)
    );

    // A new geometry is taken between frames or from the cycle in which the
    // frame's fv fall is seen, however short fv stays low, and never between
    // an fv rise and the start of its frame. The core loads an acknowledged
    // copy only after the frame in progress, so it always knows the geometry
    // of the frame it receives.
    assign geometry_due = geometry_request_sync != geometry_acknowledge;
    assign geometry_copy = geometry_due & ~accept_frame & (~frame_active | ((fv_low | fv_fell) & ~fv_rise & ~frame_waiting));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_width <= 11'd1280;
            next_height <= 10'd960;
            geometry_acknowledge <= 1'b0;
        end else if (geometry_copy) begin
            next_width <= geometry_width;
            next_height <= geometry_height;
            geometry_acknowledge <= geometry_request_sync;
        end
    end

    // A copy counts only once the core has sent it after the link came up
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geometry_valid <= 1'b0;
        end else if (!pix_link) begin
            geometry_valid <= 1'b0;
        end else if (geometry_copy) begin
            geometry_valid <= 1'b1;
        end
    end

    // LINE AND FRAME EVENTS

    assign sensor_line = pair_fv & pair_lv;
    assign line_rise = sensor_line & ~line_previous;
    assign fv_rise = pair_fv & ~fv_previous;
    assign accept_frame = link_up & ~frame_active & (fv_rise | frame_waiting) & geometry_valid;
    assign in_frame = frame_active | accept_frame;
    // A line may start in the cycle that accepts its frame
    assign lines_now = accept_frame ? 10'd0 : line_count;
    assign last_now = ~accept_frame & last_known;
    assign height_now = accept_frame ? next_height : frame_height;

    assign line_accept = in_frame & line_rise & ~emitting & ~last_now;
    assign line_drop = line_rise & ((frame_active & ~fv_fell & (emitting | last_known)) | trailing);
    // The fv fall counts in the cycle it is seen, so the padding line keeps
    // the row spacing when fv falls later than one period after the last start
    assign fv_low = frame_active & ~pair_fv;
    assign last_line_known = last_known | fv_low;
    assign pad_start = frame_active & last_line_known & ~emitting & ~pad_done & (line_count != 10'd0) & (line_timer >= period);
    assign emit_last = emitting & (emit_x == frame_width - 1'b1);
    assign short_line = emitting & ~emit_pad & line_previous & ~sensor_line;
    assign long_line = line_open & ~emitting & sensor_line;
    // The frame ends with its padding line, however long fv stays high, or
    // when fv falls before its first line
    assign end_word = frame_active & ~emitting & ~pad_start & (pad_done | (fv_fell & (line_count == 10'd0)));

    // FIFO WORD

    assign first_pixel = line_accept | pad_start;
    assign data_select = sensor_line & ~emit_pad & ~pad_start & ~end_word;
    assign word_large = data_select ? pair_large : 12'd0;
    assign word_small = data_select ? pair_small : 12'd0;
    assign word_complete = frame_complete & (line_count == frame_height);
    assign word_valid = first_pixel | emitting | end_word;

    assign fifo_word = {end_word & word_complete, end_word, emit_pad | pad_start, line_accept & (lines_now == 10'd0), first_pixel, word_large, word_small};
    assign fifo_write = link_up & word_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_overflow_toggle <= 1'b0;
        end else if (fifo_write & fifo_full) begin
            input_overflow_toggle <= ~input_overflow_toggle;
        end
    end

    // FRAME SEQUENCE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_width <= 11'd1280;
            frame_height <= 10'd960;
            line_count <= 10'd0;
            last_known <= 1'b0;
            fv_fell <= 1'b0;
            pad_done <= 1'b0;
            frame_complete <= 1'b0;
        end else if (!link_up) begin
            frame_active <= 1'b0;
        end else begin
            if (accept_frame) begin
                frame_active <= 1'b1;
                frame_width <= next_width;
                frame_height <= next_height;
                line_count <= 10'd0;
                last_known <= 1'b0;
                fv_fell <= 1'b0;
                pad_done <= 1'b0;
                frame_complete <= 1'b1;
            end else if (end_word) begin
                frame_active <= 1'b0;
            end

            if (line_accept) begin
                line_count <= lines_now + 1'b1;
            end

            if (line_accept & (height_now == lines_now + 1'b1)) begin
                last_known <= 1'b1;
            end else if (fv_low) begin
                last_known <= 1'b1;
            end

            if (fv_low) begin
                fv_fell <= 1'b1;
            end

            if (emit_last & emit_pad) begin
                pad_done <= 1'b1;
            end

            if (short_line | long_line) begin
                frame_complete <= 1'b0;
            end
        end
    end

    // An fv rise during the padding line or the end-of-frame word starts its
    // frame right after that word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_waiting <= 1'b0;
        end else if (!link_up | accept_frame) begin
            frame_waiting <= 1'b0;
        end else if (frame_active & fv_rise) begin
            frame_waiting <= 1'b1;
        end
    end

    // Lines after the end-of-frame word and before fv falls are dropped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trailing <= 1'b0;
        end else if (!link_up | ~pair_fv) begin
            trailing <= 1'b0;
        end else if (end_word & ~fv_fell) begin
            trailing <= 1'b1;
        end
    end

    // LINE EMISSION

    // Every row enters the core with exactly W words: short lines are
    // filled with zeros after lv falls and pixels past W are dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emitting <= 1'b0;
            emit_pad <= 1'b0;
            emit_x <= 11'd0;
            line_open <= 1'b0;
        end else if (!link_up) begin
            emitting <= 1'b0;
            emit_pad <= 1'b0;
            line_open <= 1'b0;
        end else begin
            if (first_pixel) begin
                emitting <= 1'b1;
                emit_pad <= pad_start;
                emit_x <= 11'd1;
            end else if (emit_last) begin
                emitting <= 1'b0;
                emit_pad <= 1'b0;
            end else if (emitting) begin
                emit_x <= emit_x + 1'b1;
            end

            if (line_accept) begin
                line_open <= 1'b1;
            end else if (~sensor_line | long_line) begin
                line_open <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_error_toggle <= 1'b0;
        end else if (link_up & (short_line | long_line | line_drop)) begin
            line_error_toggle <= ~line_error_toggle;
        end
    end

    // LINE PERIOD

    // The padding line starts one measured period after the last line start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_timer <= 11'd0;
            period <= 11'd1650;
        end else begin
            if (line_accept) begin
                line_timer <= 11'd1;
            end else if (line_timer != 11'd2047) begin
                line_timer <= line_timer + 1'b1;
            end

            if (line_accept & (lines_now == 10'd1)) begin
                period <= line_timer;
            end
        end
    end

    // EVENTS FOR OUTPUT TIMING

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_start <= 1'b0;
            row_last <= 1'b0;
            frame_accepted <= 1'b0;
        end else begin
            row_start <= link_up & ((line_accept & (lines_now != 10'd0)) | pad_start);
            row_last <= link_up & pad_start;
            frame_accepted <= accept_frame;
        end
    end

endmodule
