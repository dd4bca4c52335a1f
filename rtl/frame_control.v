// Core sequencing: link with the pixel domain, memory initialization, pixel position, configuration, builds and interrupts.
module frame_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         config_rst_n,
    output reg          core_link,
    input  wire         pix_link,
    output wire         link_up,
    output reg          geometry_request,
    output reg  [10:0]  geometry_width,
    output reg  [9:0]   geometry_height,
    input  wire         geometry_acknowledge,
    output wire         fifo_read,
    input  wire [28:0]  fifo_word,
    input  wire         fifo_empty,
    output reg          pixel_valid,
    output reg  [10:0]  pixel_x,
    output reg  [9:0]   pixel_row,
    output reg          pixel_pad,
    output reg  [11:0]  pixel_large,
    output reg  [11:0]  pixel_small,
    output reg          frame_start,
    output reg          grid_bank,
    output reg          grid_build_start,
    output reg          grid_build_default,
    output reg  [15:0]  grid_build_ratio,    // held through the build
    input  wire         grid_build_done,
    output reg          sums_clear_start,
    input  wire         sums_clear_done,
    output reg          curve_init_start,
    input  wire         curve_init_done,
    output reg          hist_clear_start,
    input  wire         hist_clear_done,
    output reg          curve_build_start,
    input  wire         curve_build_done,
    input  wire         take,
    input  wire [519:0] holding,
    output wire [7:0]   status_causes,
    input  wire         line_error_toggle,
    input  wire         input_overflow_toggle,
    input  wire         output_underrun_toggle,
    input  wire         load_overrun_toggle,
    output reg          irq,
    output reg  [10:0]  config_width,
    output reg  [9:0]   config_height,
    output reg  [15:0]  config_cell_step_x,
    output reg  [15:0]  config_cell_step_y,
    output reg  [15:0]  config_tile_step_x,
    output reg  [15:0]  config_tile_step_y,
    output reg  [287:0] config_noise_table,
    output reg  [15:0]  config_motion_threshold,
    output reg  [11:0]  config_l_sat,
    output reg  [11:0]  config_est_low,
    output reg  [11:0]  config_est_high,
    output reg  [11:0]  config_est_min_count,
    output reg  [7:0]   config_clip_limit,
    output reg  [39:0]  sent_black_level_offset,
    output wire         config_load
);

    // Pipeline depth after the end-of-frame word, so the builds start only
    // when the padding line has left tone mapping
    localparam [6:0] DRAIN_CYCLES = 7'd96;

    localparam CAUSE_FRAME_END = 0;
    localparam CAUSE_GRID_SWAP = 1;
    localparam CAUSE_CURVES_DONE = 2;
    localparam CAUSE_SHORT_FRAME = 3;

    reg         phase;
    wire        pix_link_sync;
    reg         pix_link_previous;
    wire        geometry_acknowledge_sync;
    reg         geometry_dirty;
    wire        sent_taken;
    wire        send;
    reg         config_current;
    reg         init_start;
    reg         init_done;
    reg         frame_open;
    reg  [6:0]  drain_count;
    reg         drain_complete;
    reg         drain_abandoned;
    reg         wait_grid;
    reg         wait_sums;
    reg         wait_curve_init;
    reg         wait_hist;
    reg         wait_curve_build;
    reg         grid_ready;
    reg         default_pending;
    wire        strobing;
    wire        waiting;
    wire        init_finish;
    wire        busy;
    wire        pop;
    wire        pop_pixel;
    wire        pop_end;
    wire        word_line_start;
    wire        word_frame_start;
    wire        abandon;
    wire        drain_finish;
    wire        end_grid_build;
    wire [3:0]  toggle_sync;
    reg  [3:0]  toggle_delay;
    reg  [3:0]  toggle_seen;
    wire [3:0]  toggle_event;
    reg  [7:0]  cause_pending;
    reg  [7:0]  cause_set;
    wire [7:0]  cause_clear;
    reg  [7:0]  irq_mask;
    reg         active_est_enable;
    reg  [15:0] config_default_ratio;

    // PENDING CONFIGURATION

    reg  [10:0]  pending_width;
    reg  [9:0]   pending_height;
    reg  [15:0]  pending_cell_step_x;
    reg  [15:0]  pending_cell_step_y;
    reg  [15:0]  pending_tile_step_x;
    reg  [15:0]  pending_tile_step_y;
    reg  [287:0] pending_noise_table;
    reg  [15:0]  pending_motion_threshold;
    reg  [11:0]  pending_l_sat;
    reg  [11:0]  pending_est_low;
    reg  [11:0]  pending_est_high;
    reg  [11:0]  pending_est_min_count;
    reg  [7:0]   pending_clip_limit;
    reg          pending_est_enable;
    reg  [39:0]  pending_black_level_offset;

    // COPY SENT WITH THE GEOMETRY

    reg  [15:0]  sent_cell_step_x;
    reg  [15:0]  sent_cell_step_y;
    reg  [15:0]  sent_tile_step_x;
    reg  [15:0]  sent_tile_step_y;
    reg  [287:0] sent_noise_table;
    reg  [15:0]  sent_motion_threshold;
    reg  [11:0]  sent_l_sat;
    reg  [11:0]  sent_est_low;
    reg  [11:0]  sent_est_high;
    reg  [11:0]  sent_est_min_count;
    reg  [7:0]   sent_clip_limit;
    reg          sent_est_enable;

    // PIXEL SLOT PHASE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // LINK WITH THE PIXEL DOMAIN

    sync_bit u_pix_link_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(pix_link),
        .data_out(pix_link_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_link <= 1'b0;
            pix_link_previous <= 1'b0;
        end else begin
            pix_link_previous <= pix_link_sync;
            if (!core_link) begin
                core_link <= init_done & ~pix_link_sync;
            end else if (pix_link_previous & ~pix_link_sync) begin
                core_link <= 1'b0;
            end
        end
    end

    assign link_up = core_link & pix_link_sync;

    // CONFIGURATION FOR THE PIXEL DOMAIN

    // Width and height cross as data held stable between toggles of the
    // request; they are sent again whenever the pixel domain links up. The
    // pixel domain takes a copy between frames or from the cycle in which it
    // sees the frame's fv fall, never between an fv rise and the start of its
    // frame, and a frame starts on the last copy taken. Every other image
    // field is sent with the geometry and stays in this domain. The
    // acknowledged copy becomes the configuration once no frame is in the
    // pipeline, which is always ahead of the first word of the frame that
    // uses it. A new copy is sent only after the last one was loaded, so a
    // frame never sees fields of two loads.
    sync_bit u_geometry_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(geometry_acknowledge),
        .data_out(geometry_acknowledge_sync)
    );

    assign sent_taken = (geometry_request == geometry_acknowledge_sync);
    assign config_load = sent_taken & ~frame_open & (drain_count == 7'd0);
    assign send = geometry_dirty & sent_taken & config_current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geometry_request <= 1'b0;
            geometry_dirty <= 1'b1;
            config_current <= 1'b1;
        end else begin
            if (send) begin
                geometry_request <= ~geometry_request;
                geometry_dirty <= 1'b0;
            end
            if (take | (pix_link_sync & ~pix_link_previous)) begin
                geometry_dirty <= 1'b1;
            end
            if (send) begin
                config_current <= 1'b0;
            end else if (config_load) begin
                config_current <= 1'b1;
            end
        end
    end

    // The copy is reset by rst_n alone, like the pending copy
    always @(posedge clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            geometry_width <= 11'd1280;
            geometry_height <= 10'd960;
            sent_cell_step_x <= 16'd819;
            sent_cell_step_y <= 16'd546;
            sent_tile_step_x <= 16'd410;
            sent_tile_step_y <= 16'd273;
            sent_noise_table <= {9'd0, 9'd32, 9'd64, 9'd96, 9'd128, 9'd160, 9'd192, 9'd224, {24{9'd256}}};
            sent_motion_threshold <= 16'd1500;
            sent_l_sat <= 12'd4000;
            sent_est_low <= 12'd64;
            sent_est_high <= 12'd3800;
            sent_est_min_count <= 12'd16;
            sent_clip_limit <= 8'd48;
            sent_est_enable <= 1'b1;
            sent_black_level_offset <= 40'd0;
        end else if (send) begin
            geometry_width <= pending_width;
            geometry_height <= pending_height;
            sent_cell_step_x <= pending_cell_step_x;
            sent_cell_step_y <= pending_cell_step_y;
            sent_tile_step_x <= pending_tile_step_x;
            sent_tile_step_y <= pending_tile_step_y;
            sent_noise_table <= pending_noise_table;
            sent_motion_threshold <= pending_motion_threshold;
            sent_l_sat <= pending_l_sat;
            sent_est_low <= pending_est_low;
            sent_est_high <= pending_est_high;
            sent_est_min_count <= pending_est_min_count;
            sent_clip_limit <= pending_clip_limit;
            sent_est_enable <= pending_est_enable;
            sent_black_level_offset <= pending_black_level_offset;
        end
    end

    // MEMORY INITIALIZATION

    // RG0 gets the default ratio as the inactive grid of bank 1, then bank 0 becomes active
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_start <= 1'b1;
            init_done <= 1'b0;
        end else begin
            init_start <= 1'b0;
            if (init_finish) begin
                init_done <= 1'b1;
            end
        end
    end

    assign strobing = init_start | grid_build_start | sums_clear_start | curve_init_start | hist_clear_start | curve_build_start;
    assign waiting = wait_grid | wait_sums | wait_curve_init | wait_hist | wait_curve_build;
    assign init_finish = ~init_done & ~strobing & ~waiting;

    // INPUT FIFO

    // No word is taken while the memories are initialized, rebuilt or cleared
    assign busy = ~init_done | (drain_count != 7'd0) | strobing | waiting;
    assign pop = ~phase & link_up & ~fifo_empty & ~busy;
    assign fifo_read = pop;
    assign pop_end = pop & fifo_word[27];
    assign pop_pixel = pop & ~fifo_word[27];
    assign word_line_start = fifo_word[24];
    assign word_frame_start = fifo_word[25];

    // PIXEL POSITION

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_x <= 11'd0;
            pixel_row <= 10'd0;
            pixel_pad <= 1'b0;
            pixel_large <= 12'd0;
            pixel_small <= 12'd0;
        end else begin
            pixel_valid <= pop_pixel;
            if (pop_pixel) begin
                pixel_pad <= fifo_word[26];
                pixel_large <= fifo_word[23:12];
                pixel_small <= fifo_word[11:0];
                if (word_line_start) begin
                    pixel_x <= 11'd0;
                end else begin
                    pixel_x <= pixel_x + 1'b1;
                end
                if (word_frame_start) begin
                    pixel_row <= 10'd0;
                end else if (word_line_start) begin
                    pixel_row <= pixel_row + 1'b1;
                end
            end
        end
    end

    // FRAME SEQUENCE

    assign abandon = frame_open & ~link_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_start <= pop_pixel & word_frame_start;
            if (pop_pixel & word_frame_start) begin
                frame_open <= 1'b1;
            end else if (pop_end | abandon) begin
                frame_open <= 1'b0;
            end
        end
    end

    // BUILDS AND CLEARS

    // After the end-of-frame word, and after a frame cut by a link loss, the
    // pipeline drains before the memories are rebuilt or cleared.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 7'd0;
            drain_complete <= 1'b0;
            drain_abandoned <= 1'b0;
        end else if (pop_end | abandon) begin
            drain_count <= DRAIN_CYCLES;
            drain_complete <= pop_end & fifo_word[28] & frame_open;
            drain_abandoned <= abandon;
        end else if (drain_count != 7'd0) begin
            drain_count <= drain_count - 1'b1;
        end
    end

    assign drain_finish = (drain_count == 7'd1);
    assign end_grid_build = ~drain_abandoned & (default_pending | (drain_complete & active_est_enable));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_build_start <= 1'b0;
            grid_build_default <= 1'b1;
            grid_build_ratio <= 16'd4096;
            sums_clear_start <= 1'b0;
            curve_init_start <= 1'b0;
            hist_clear_start <= 1'b0;
            curve_build_start <= 1'b0;
        end else begin
            grid_build_start <= init_start | (drain_finish & end_grid_build);
            // The default is taken in the cycle that decides the build, so a
            // default that lands in that cycle counts for the next build only
            if (init_start | drain_finish) begin
                grid_build_default <= init_start | default_pending;
                grid_build_ratio <= config_default_ratio;
            end
            sums_clear_start <= init_start | (drain_finish & ~end_grid_build);
            // The identity curve pass clears HIST as well
            curve_init_start <= init_start;
            hist_clear_start <= drain_finish & ~drain_complete;
            curve_build_start <= drain_finish & drain_complete;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_grid <= 1'b0;
            wait_sums <= 1'b0;
            wait_curve_init <= 1'b0;
            wait_hist <= 1'b0;
            wait_curve_build <= 1'b0;
        end else begin
            if (grid_build_start) begin
                wait_grid <= 1'b1;
            end else if (grid_build_done) begin
                wait_grid <= 1'b0;
            end
            if (sums_clear_start) begin
                wait_sums <= 1'b1;
            end else if (sums_clear_done) begin
                wait_sums <= 1'b0;
            end
            if (curve_init_start) begin
                wait_curve_init <= 1'b1;
            end else if (curve_init_done) begin
                wait_curve_init <= 1'b0;
            end
            if (hist_clear_start) begin
                wait_hist <= 1'b1;
            end else if (hist_clear_done) begin
                wait_hist <= 1'b0;
            end
            if (curve_build_start) begin
                wait_curve_build <= 1'b1;
            end else if (curve_build_done) begin
                wait_curve_build <= 1'b0;
            end
        end
    end

    // GRID BANK

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_bank <= 1'b1;
            grid_ready <= 1'b0;
        end else begin
            if (init_finish) begin
                grid_bank <= 1'b0;
            end else if (pop_pixel & word_frame_start & grid_ready) begin
                grid_bank <= ~grid_bank;
            end
            if (init_done & grid_build_done) begin
                grid_ready <= 1'b1;
            end else if (pop_pixel & word_frame_start) begin
                grid_ready <= 1'b0;
            end
        end
    end

    // A changed default ratio is written by the next build in place of the estimate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            default_pending <= 1'b0;
        end else if (take & (holding[460:445] != config_default_ratio)) begin
            default_pending <= 1'b1;
        end else if (drain_finish & ~drain_abandoned) begin
            default_pending <= 1'b0;
        end
    end

    // CONFIGURATION

    // Both copies are reset by rst_n alone, so a soft reset keeps the programmed values
    always @(posedge clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            irq_mask <= 8'd0;
            config_default_ratio <= 16'd4096;
        end else if (take) begin
            irq_mask <= holding[471:464];
            config_default_ratio <= holding[460:445];
        end
    end

    always @(posedge clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            pending_width <= 11'd1280;
            pending_height <= 10'd960;
            pending_cell_step_x <= 16'd819;
            pending_cell_step_y <= 16'd546;
            pending_tile_step_x <= 16'd410;
            pending_tile_step_y <= 16'd273;
            pending_noise_table <= {9'd0, 9'd32, 9'd64, 9'd96, 9'd128, 9'd160, 9'd192, 9'd224, {24{9'd256}}};
            pending_motion_threshold <= 16'd1500;
            pending_l_sat <= 12'd4000;
            pending_est_low <= 12'd64;
            pending_est_high <= 12'd3800;
            pending_est_min_count <= 12'd16;
            pending_clip_limit <= 8'd48;
            pending_est_enable <= 1'b1;
            pending_black_level_offset <= 40'd0;
        end else if (take) begin
            pending_width <= holding[10:0];
            pending_height <= holding[20:11];
            pending_cell_step_x <= holding[36:21];
            pending_cell_step_y <= holding[52:37];
            pending_tile_step_x <= holding[68:53];
            pending_tile_step_y <= holding[84:69];
            pending_noise_table <= holding[372:85];
            pending_motion_threshold <= holding[388:373];
            pending_l_sat <= holding[400:389];
            pending_est_low <= holding[412:401];
            pending_est_high <= holding[424:413];
            pending_est_min_count <= holding[436:425];
            pending_clip_limit <= holding[444:437];
            pending_est_enable <= holding[461];
            pending_black_level_offset <= holding[519:480];
        end
    end

    always @(posedge clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            config_width <= 11'd1280;
            config_height <= 10'd960;
            config_cell_step_x <= 16'd819;
            config_cell_step_y <= 16'd546;
            config_tile_step_x <= 16'd410;
            config_tile_step_y <= 16'd273;
            config_noise_table <= {9'd0, 9'd32, 9'd64, 9'd96, 9'd128, 9'd160, 9'd192, 9'd224, {24{9'd256}}};
            config_motion_threshold <= 16'd1500;
            config_l_sat <= 12'd4000;
            config_est_low <= 12'd64;
            config_est_high <= 12'd3800;
            config_est_min_count <= 12'd16;
            config_clip_limit <= 8'd48;
            active_est_enable <= 1'b1;
        end else if (config_load) begin
            config_width <= geometry_width;
            config_height <= geometry_height;
            config_cell_step_x <= sent_cell_step_x;
            config_cell_step_y <= sent_cell_step_y;
            config_tile_step_x <= sent_tile_step_x;
            config_tile_step_y <= sent_tile_step_y;
            config_noise_table <= sent_noise_table;
            config_motion_threshold <= sent_motion_threshold;
            config_l_sat <= sent_l_sat;
            config_est_low <= sent_est_low;
            config_est_high <= sent_est_high;
            config_est_min_count <= sent_est_min_count;
            config_clip_limit <= sent_clip_limit;
            active_est_enable <= sent_est_enable;
        end
    end

    // INTERRUPT CAUSES

    // Toggles from the pixel and ring domains. One register after each
    // synchronizer lets a link loss or a core reset arrive first, so the
    // reset of the other domain's toggle never raises a cause.
    sync_bit u_line_error_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(line_error_toggle),
        .data_out(toggle_sync[0])
    );

    sync_bit u_input_overflow_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(input_overflow_toggle),
        .data_out(toggle_sync[1])
    );

    sync_bit u_output_underrun_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(output_underrun_toggle),
        .data_out(toggle_sync[2])
    );

    sync_bit u_load_overrun_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(load_overrun_toggle),
        .data_out(toggle_sync[3])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_delay <= 4'd0;
            toggle_seen <= 4'd0;
        end else begin
            toggle_delay <= toggle_sync;
            toggle_seen <= toggle_delay;
        end
    end

    assign toggle_event = (toggle_delay ^ toggle_seen) & {init_done, {3{pix_link_sync}}};

    always @(*) begin
        cause_set = {toggle_event, 4'd0};
        cause_set[CAUSE_FRAME_END] = pop_end;
        cause_set[CAUSE_GRID_SWAP] = pop_pixel & word_frame_start & grid_ready;
        cause_set[CAUSE_CURVES_DONE] = wait_curve_build & curve_build_done;
        cause_set[CAUSE_SHORT_FRAME] = pop_end & (~frame_open | (pixel_row < config_height));
    end

    assign cause_clear = take ? holding[479:472] : 8'd0;
    assign status_causes = cause_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cause_pending <= 8'd0;
            irq <= 1'b0;
        end else begin
            cause_pending <= (cause_pending & ~cause_clear) | cause_set;
            irq <= |(cause_pending & irq_mask);
        end
    end

endmodule
