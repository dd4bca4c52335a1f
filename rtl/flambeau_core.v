// Flambeau-HDR partition: clocking, resets and the pixel path units.
module flambeau_core #(
    parameter MOTION_COLS = 7
) (
    input  wire        pix_in_clk,
    input  wire [11:0] pix_in_data,
    input  wire        pix_in_fv,
    input  wire        pix_in_lv,
    output wire        pix_out_clk,
    output wire [11:0] pix_out_data,
    output wire        pix_out_fv,
    output wire        pix_out_lv,
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_in,
    input  wire        ring_load,
    output wire        ring_out,
    output wire        irq,
    output wire        status,
    input  wire        scan_mode,
    input  wire        scan_en
);

    // CLOCKS AND RESETS

    wire         clk_pix;
    wire         clk_ring;
    wire         pix_soft_reset;
    wire         core_soft_reset;
    wire         core_reset_request_n;
    wire         pix_reset_request_n;
    wire         core_rst_n;
    wire         core_config_rst_n;
    wire         pix_rst_n;
    wire         ring_rst_n;

    // LINK AND GEOMETRY

    wire         core_link;
    wire         core_link_up;
    wire         streaming;
    wire         pix_link;
    wire         pix_link_up;
    wire         geometry_request;
    wire [10:0]  geometry_width;
    wire [9:0]   geometry_height;
    wire         geometry_acknowledge;
    wire [10:0]  frame_width;

    // PIXEL DOMAIN

    wire         input_write;
    wire [28:0]  input_write_word;
    wire         input_full;
    wire         row_start;
    wire         row_last;
    wire         frame_accepted;
    wire         line_error_toggle;
    wire         input_overflow_toggle;
    wire         output_read;
    wire [11:0]  output_read_data;
    wire         output_empty;
    wire         output_underrun_toggle;

    // CORE PIXEL STREAM

    wire         input_read;
    wire [28:0]  input_read_word;
    wire         input_empty;
    wire         pixel_valid;
    wire [10:0]  pixel_x;
    wire [9:0]   pixel_row;
    wire         pixel_pad;
    wire [11:0]  pixel_large;
    wire [11:0]  pixel_small;
    wire         level_valid;
    wire [10:0]  level_x;
    wire [9:0]   level_row;
    wire         level_pad;
    wire [11:0]  level_large;
    wire [11:0]  level_small;
    wire         corrected_valid;
    wire [10:0]  corrected_x;
    wire [9:0]   corrected_row;
    wire         corrected_pad;
    wire [11:0]  corrected_large;
    wire [19:0]  corrected_small;
    wire         column_valid;
    wire [10:0]  column_x;
    wire [9:0]   column_row;
    wire [31:0]  column_top;
    wire [31:0]  column_middle;
    wire [31:0]  column_bottom;
    wire         column_last;
    wire         merged_valid;
    wire [10:0]  merged_x;
    wire [9:0]   merged_y;
    wire [19:0]  merged_value;
    wire         merged_last_row;
    wire         mapped_valid;
    wire [11:0]  mapped_data;

    // FRAME SEQUENCE AND BUILDS

    wire         frame_start;
    wire         grid_bank;
    wire         grid_build_start;
    wire         grid_build_default;
    wire [15:0]  grid_build_ratio;
    wire         grid_build_done;
    wire         sums_clear_start;
    wire         sums_clear_done;
    wire         curve_init_start;
    wire         curve_init_done;
    wire         hist_clear_start;
    wire         hist_clear_done;
    wire         curve_build_start;
    wire         curve_build_done;
    wire         grid_read_enable;
    wire [7:0]   grid_read_address;
    wire [63:0]  grid_read_data;
    wire         grid_write_enable;
    wire [7:0]   grid_write_address;
    wire [63:0]  grid_write_data;

    // RING AND CONFIGURATION

    wire [519:0] holding;
    wire         take;
    wire         load_overrun_toggle;
    wire [7:0]   status_causes;
    wire [39:0]  offset_readback;
    wire [10:0]  config_width;
    wire [9:0]   config_height;
    wire [15:0]  config_cell_step_x;
    wire [15:0]  config_cell_step_y;
    wire [15:0]  config_tile_step_x;
    wire [15:0]  config_tile_step_y;
    wire [287:0] config_noise_table;
    wire [15:0]  config_motion_threshold;
    wire [11:0]  config_l_sat;
    wire [11:0]  config_est_low;
    wire [11:0]  config_est_high;
    wire [11:0]  config_est_min_count;
    wire [7:0]   config_clip_limit;
    wire [39:0]  sent_black_level_offset;
    wire         config_load;

    // CLOCK MULTIPLEXERS

    // In both test modes the pixel and ring trees run on the core clock pad
    clock_mux u_pix_clock_mux (
        .clk0(pix_in_clk),
        .clk1(core_clk),
        .select(scan_mode),
        .clk_out(clk_pix)
    );

    clock_mux u_ring_clock_mux (
        .clk0(ring_clk),
        .clk1(core_clk),
        .select(scan_mode),
        .clk_out(clk_ring)
    );

    // RESET SYNCHRONIZERS

    // The soft resets come from the ring's holding register and assert at
    // once, even with the domain's clock stopped. They are masked in test
    // modes, where the holding register is part of a scan chain.
    assign core_reset_request_n = rst_n & ~(core_soft_reset & ~scan_mode);
    assign pix_reset_request_n = rst_n & ~(pix_soft_reset & ~scan_mode);

    reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n_in(core_reset_request_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_core_config_reset_sync (
        .clk(core_clk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_config_rst_n)
    );

    reset_sync u_pix_reset_sync (
        .clk(clk_pix),
        .rst_n_in(pix_reset_request_n),
        .scan_mode(scan_mode),
        .rst_n_out(pix_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk(clk_ring),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(ring_rst_n)
    );

    // PIXEL INPUT

    pixel_capture u_pixel_capture (
        .clk(clk_pix),
        .rst_n(pix_rst_n),
        .pix_in_data(pix_in_data),
        .pix_in_fv(pix_in_fv),
        .pix_in_lv(pix_in_lv),
        .core_link(core_link),
        .pix_link(pix_link),
        .link_up(pix_link_up),
        .geometry_request(geometry_request),
        .geometry_width(geometry_width),
        .geometry_height(geometry_height),
        .geometry_acknowledge(geometry_acknowledge),
        .frame_width(frame_width),
        .fifo_write(input_write),
        .fifo_word(input_write_word),
        .fifo_full(input_full),
        .row_start(row_start),
        .row_last(row_last),
        .frame_accepted(frame_accepted),
        .line_error_toggle(line_error_toggle),
        .input_overflow_toggle(input_overflow_toggle)
    );

    input_fifo u_input_fifo (
        .pix_clk(clk_pix),
        .pix_rst_n(pix_rst_n),
        .pix_link(pix_link),
        .write(input_write),
        .write_word(input_write_word),
        .full(input_full),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .core_link(core_link),
        .read(input_read),
        .read_word(input_read_word),
        .empty(input_empty)
    );

    // FRAME CONTROL

    frame_control u_frame_control (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .config_rst_n(core_config_rst_n),
        .core_link(core_link),
        .pix_link(pix_link),
        .link_up(core_link_up),
        .geometry_request(geometry_request),
        .geometry_width(geometry_width),
        .geometry_height(geometry_height),
        .geometry_acknowledge(geometry_acknowledge),
        .fifo_read(input_read),
        .fifo_word(input_read_word),
        .fifo_empty(input_empty),
        .pixel_valid(pixel_valid),
        .pixel_x(pixel_x),
        .pixel_row(pixel_row),
        .pixel_pad(pixel_pad),
        .pixel_large(pixel_large),
        .pixel_small(pixel_small),
        .frame_start(frame_start),
        .grid_bank(grid_bank),
        .grid_build_start(grid_build_start),
        .grid_build_default(grid_build_default),
        .grid_build_ratio(grid_build_ratio),
        .grid_build_done(grid_build_done),
        .sums_clear_start(sums_clear_start),
        .sums_clear_done(sums_clear_done),
        .curve_init_start(curve_init_start),
        .curve_init_done(curve_init_done),
        .hist_clear_start(hist_clear_start),
        .hist_clear_done(hist_clear_done),
        .curve_build_start(curve_build_start),
        .curve_build_done(curve_build_done),
        .take(take),
        .holding(holding),
        .status_causes(status_causes),
        .line_error_toggle(line_error_toggle),
        .input_overflow_toggle(input_overflow_toggle),
        .output_underrun_toggle(output_underrun_toggle),
        .load_overrun_toggle(load_overrun_toggle),
        .irq(irq),
        .config_width(config_width),
        .config_height(config_height),
        .config_cell_step_x(config_cell_step_x),
        .config_cell_step_y(config_cell_step_y),
        .config_tile_step_x(config_tile_step_x),
        .config_tile_step_y(config_tile_step_y),
        .config_noise_table(config_noise_table),
        .config_motion_threshold(config_motion_threshold),
        .config_l_sat(config_l_sat),
        .config_est_low(config_est_low),
        .config_est_high(config_est_high),
        .config_est_min_count(config_est_min_count),
        .config_clip_limit(config_clip_limit),
        .sent_black_level_offset(sent_black_level_offset),
        .config_load(config_load)
    );

    // CORE PIXEL PATH

    black_level u_black_level (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .config_rst_n(core_config_rst_n),
        .config_load(config_load),
        .sent_black_level_offset(sent_black_level_offset),
        .pixel_valid(pixel_valid),
        .pixel_x(pixel_x),
        .pixel_row(pixel_row),
        .pixel_pad(pixel_pad),
        .pixel_large(pixel_large),
        .pixel_small(pixel_small),
        .level_valid(level_valid),
        .level_x(level_x),
        .level_row(level_row),
        .level_pad(level_pad),
        .level_large(level_large),
        .level_small(level_small),
        .offset_readback(offset_readback)
    );

    ratio_correct u_ratio_correct (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .frame_start(frame_start),
        .level_valid(level_valid),
        .level_x(level_x),
        .level_row(level_row),
        .level_pad(level_pad),
        .level_large(level_large),
        .level_small(level_small),
        .config_width(config_width),
        .config_height(config_height),
        .config_cell_step_x(config_cell_step_x),
        .config_cell_step_y(config_cell_step_y),
        .grid_bank(grid_bank),
        .grid_read_enable(grid_read_enable),
        .grid_read_address(grid_read_address),
        .grid_read_data(grid_read_data),
        .grid_write_enable(grid_write_enable),
        .grid_write_address(grid_write_address),
        .grid_write_data(grid_write_data),
        .corrected_valid(corrected_valid),
        .corrected_x(corrected_x),
        .corrected_row(corrected_row),
        .corrected_pad(corrected_pad),
        .corrected_large(corrected_large),
        .corrected_small(corrected_small)
    );

    ratio_estimator u_ratio_estimator (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .level_valid(level_valid),
        .level_x(level_x),
        .level_row(level_row),
        .level_pad(level_pad),
        .level_large(level_large),
        .level_small(level_small),
        .config_width(config_width),
        .config_height(config_height),
        .config_est_low(config_est_low),
        .config_est_high(config_est_high),
        .config_est_min_count(config_est_min_count),
        .grid_build_start(grid_build_start),
        .grid_build_default(grid_build_default),
        .grid_build_ratio(grid_build_ratio),
        .sums_clear_start(sums_clear_start),
        .grid_build_done(grid_build_done),
        .sums_clear_done(sums_clear_done),
        .grid_read_enable(grid_read_enable),
        .grid_read_address(grid_read_address),
        .grid_read_data(grid_read_data),
        .grid_write_enable(grid_write_enable),
        .grid_write_address(grid_write_address),
        .grid_write_data(grid_write_data)
    );

    line_buffer u_line_buffer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .config_width(config_width),
        .corrected_valid(corrected_valid),
        .corrected_x(corrected_x),
        .corrected_row(corrected_row),
        .corrected_pad(corrected_pad),
        .corrected_large(corrected_large),
        .corrected_small(corrected_small),
        .column_valid(column_valid),
        .column_x(column_x),
        .column_row(column_row),
        .column_top(column_top),
        .column_middle(column_middle),
        .column_bottom(column_bottom),
        .column_last(column_last)
    );

    merge #(
        .MOTION_COLS(MOTION_COLS)
    ) u_merge (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .config_height(config_height),
        .config_noise_table(config_noise_table),
        .config_motion_threshold(config_motion_threshold),
        .config_l_sat(config_l_sat),
        .column_valid(column_valid),
        .column_x(column_x),
        .column_row(column_row),
        .column_top(column_top),
        .column_middle(column_middle),
        .column_bottom(column_bottom),
        .column_last(column_last),
        .merged_valid(merged_valid),
        .merged_x(merged_x),
        .merged_y(merged_y),
        .merged_value(merged_value),
        .merged_last_row(merged_last_row)
    );

    tone_map u_tone_map (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .merged_valid(merged_valid),
        .merged_x(merged_x),
        .merged_y(merged_y),
        .merged_value(merged_value),
        .merged_last_row(merged_last_row),
        .config_width(config_width),
        .config_height(config_height),
        .config_tile_step_x(config_tile_step_x),
        .config_tile_step_y(config_tile_step_y),
        .config_clip_limit(config_clip_limit),
        .curve_init_start(curve_init_start),
        .curve_init_done(curve_init_done),
        .hist_clear_start(hist_clear_start),
        .hist_clear_done(hist_clear_done),
        .curve_build_start(curve_build_start),
        .curve_build_done(curve_build_done),
        .mapped_valid(mapped_valid),
        .mapped_data(mapped_data)
    );

    // PIXEL OUTPUT

    output_fifo u_output_fifo (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .core_link(core_link),
        .core_link_up(core_link_up),
        .write(mapped_valid),
        .write_data(mapped_data),
        .pix_clk(clk_pix),
        .pix_rst_n(pix_rst_n),
        .pix_link(pix_link),
        .read(output_read),
        .read_data(output_read_data),
        .empty(output_empty)
    );

    output_timing u_output_timing (
        .clk(clk_pix),
        .rst_n(pix_rst_n),
        .link_up(pix_link_up),
        .row_start(row_start),
        .row_last(row_last),
        .frame_accepted(frame_accepted),
        .frame_width(frame_width),
        .fifo_read(output_read),
        .fifo_data(output_read_data),
        .fifo_empty(output_empty),
        .pix_out_clk(pix_out_clk),
        .pix_out_data(pix_out_data),
        .pix_out_fv(pix_out_fv),
        .pix_out_lv(pix_out_lv),
        .status(streaming),
        .underrun_toggle(output_underrun_toggle)
    );

    // REGISTER RING

    ring u_ring (
        .ring_clk(clk_ring),
        .ring_rst_n(ring_rst_n),
        .ring_in(ring_in),
        .ring_load(ring_load),
        .ring_out(ring_out),
        .holding(holding),
        .pix_soft_reset(pix_soft_reset),
        .core_soft_reset(core_soft_reset),
        .load_overrun_toggle(load_overrun_toggle),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .take(take),
        .status_causes(status_causes),
        .status_offsets(offset_readback)
    );

    // STATUS
    // The core's link drops at once with a core reset, so status falls even
    // while the pixel clock, which times the streaming flag, is stopped.
    assign status = streaming & core_link;

endmodule
