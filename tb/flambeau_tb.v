`timescale 1ns/1ps

module flambeau_tb;

  // LIMITS AND TIMING
  localparam K = 36;
  localparam END_CLOCKS = 16; // padding line end to frame_end on irq
  localparam COPY_CLOCKS = 97; // frame_end on irq to the copy of a waiting load
  localparam COPY_FV = 3; // pixel clocks from that copy to the next fv rise
  localparam RESET_SETTLE = 1.0; // ns from the rst_n fall to outputs that must be low
  localparam FV_LEAD = 33; // fv rises when capture has registered row 1
  localparam LEAD = 8;
  localparam INIT_CLOCKS = 1110;
  localparam MAX_STEPS = 512;
  localparam MAX_FRAMES = 128;
  localparam MAX_RINGS = 64;
  localparam MAX_PIXELS = 262144;
  localparam MAX_ROWS = 1024;

  // STEPS WRITTEN BY make_cases.py
  localparam STEP_END = 0;
  localparam STEP_RING = 1;
  localparam STEP_FRAME = 2;
  localparam STEP_RING_FORK = 3;
  localparam STEP_RING_JOIN = 4;
  localparam STEP_FRAME_EVENT = 5;
  localparam STEP_RING_THEN_RESET = 6;
  localparam STEP_RESET = 7;
  localparam STEP_PIX_CLOCK = 8;
  localparam STEP_CORE_CLOCK = 9;
  localparam STEP_WAIT = 10;
  localparam STEP_STATUS = 11;
  localparam STEP_JUNK = 12;
  localparam STEP_FIGURES = 13;
  localparam STEP_WATCHDOG = 14;
  localparam STEP_CAPTURE = 15;

  localparam EVENT_RESET = 1;
  localparam EVENT_LAND = 3;
  localparam EVENT_DRAIN_RESET = 4;
  localparam EVENT_DRAIN_LOAD = 5;

  // SCENE MODES
  localparam NORMAL = 0;
  localparam FLAT = 1;
  localparam SATURATED = 2;
  localparam DARK = 3;
  localparam SPARSE = 4;
  localparam MOTION = 5;
  localparam SINGLE = 6;
  localparam RAMP = 7;

  real input_delay = 2.0;      // inside the 1.0 to 4.5 ns input window
  real ring_delay = 20.0;
  real reset_length = 400.0;

  // PORTS
  reg pix_in_clk = 1'b0;
  reg [11:0] pix_in_data = 12'd0;
  reg pix_in_fv = 1'b0;
  reg pix_in_lv = 1'b0;
  reg core_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_clk = 1'b0;
  reg ring_in = 1'b0;
  reg ring_load = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  wire pix_out_clk;
  wire [11:0] pix_out_data;
  wire pix_out_fv;
  wire pix_out_lv;
  wire ring_out;
  wire irq;
  wire status;

  flambeau_chip dut (
    .pix_in_clk(pix_in_clk),
    .pix_in_data(pix_in_data),
    .pix_in_fv(pix_in_fv),
    .pix_in_lv(pix_in_lv),
    .pix_out_clk(pix_out_clk),
    .pix_out_data(pix_out_data),
    .pix_out_fv(pix_out_fv),
    .pix_out_lv(pix_out_lv),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .irq(irq),
    .status(status),
    .scan_mode(scan_mode),
    .scan_en(scan_en)
  );

  // CLOCKS
  real nominal_core_period = 9.434;
  real core_period = 9.434;
  real pix_period = 20.202;
  real ring_period = 100.0;
  reg core_running = 1'b0;
  reg pix_running = 1'b0;
  reg ring_running = 1'b0;
  reg ring_idle = 1'b0;
  integer core_edge = 0;
  integer pix_edge = 0;
  integer ring_edge = 0;
  real pix_edge_time = 0.0;

  always begin : core_clock
    if (!core_running)
      @(posedge core_running);
    #(core_period / 2.0);
    core_edge = core_edge + 1;
    core_clk = 1'b1;
    #(core_period / 2.0);
    core_clk = 1'b0;
  end

  always begin : pixel_clock
    if (!pix_running)
      @(posedge pix_running);
    #(pix_period / 2.0);
    pix_edge = pix_edge + 1;
    pix_edge_time = $realtime;
    pix_in_clk = 1'b1;
    #(pix_period / 2.0);
    pix_in_clk = 1'b0;
  end

  always begin : ring_clock
    if (!ring_running) begin
      ring_idle = 1'b1;
      @(posedge ring_running);
      ring_idle = 1'b0;
    end
    #(ring_period / 2.0);
    ring_edge = ring_edge + 1;
    ring_clk = 1'b1;
    #(ring_period / 2.0);
    ring_clk = 1'b0;
  end

  // CASE DATA
  reg [8*32-1:0] test_name;
  reg [8*256-1:0] cases_dir;
  reg [8*320-1:0] path;
  reg [63:0] steps [0:MAX_STEPS-1];
  reg [255:0] frames [0:MAX_FRAMES-1];
  reg [519:0] rings [0:4*MAX_RINGS-1];
  reg [11:0] expected [0:MAX_PIXELS-1];

  // ERRORS
  integer step_index = 0;
  integer errors = 0;
  integer max_reports;
  reg [8*200-1:0] message;

  task report;
    begin
      errors = errors + 1;
      if (errors <= max_reports)
        $display("ERROR at %0.3f ns, step %0d: %0s", $realtime, step_index, message);
    end
  endtask

  // SCENE
  function [31:0] mix;
    input [31:0] x;
    input [31:0] y;
    input [31:0] seed;
    input [31:0] scene;
    reg [31:0] h;
    begin
      h = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (seed * 32'hC2B2AE3D) ^ (scene * 32'h27D4EB2F);
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A2D39;
      h = h ^ (h >> 15);
      mix = h;
    end
  endfunction

  function [2:0] cell_mode;
    input [31:0] scene;
    input [31:0] seed;
    input [31:0] a;
    input [31:0] b;
    reg [31:0] index;
    begin
      case (scene)
        0: begin
          index = (mix(a, b, seed, 16) >> 7) & 15;
          if (index >= 9 && index <= 14)
            cell_mode = index - 8;
          else
            cell_mode = NORMAL;
        end
        1: begin
          index = (mix(a >> 1, b >> 1, seed, 17) >> 9) & 7;
          case (index)
            0, 1: cell_mode = NORMAL;
            2: cell_mode = FLAT;
            3: cell_mode = SATURATED;
            4: cell_mode = DARK;
            5: cell_mode = SPARSE;
            6: cell_mode = SINGLE;
            default: cell_mode = MOTION;
          endcase
        end
        2: begin
          index = (mix(a, b, seed, 18) >> 11) & 3;
          if (index == 2)
            cell_mode = NORMAL;
          else if (index == 3)
            cell_mode = SATURATED;
          else
            cell_mode = FLAT;
        end
        default: begin
          if (b == 3)
            cell_mode = MOTION;
          else if (b == 6)
            cell_mode = SATURATED;
          else
            cell_mode = RAMP;
        end
      endcase
    end
  endfunction

  // Large sample in bits 23:12, small_sample sample in bits 11:0
  function [23:0] sample;
    input [31:0] scene;
    input [31:0] seed;
    input [31:0] x;
    input [31:0] y;
    input [31:0] width;
    input [31:0] height;
    reg [31:0] cell_w;
    reg [31:0] cell_h;
    reg [31:0] a;
    reg [31:0] b;
    reg [31:0] ratio;
    reg [31:0] h;
    reg [31:0] large_sample;
    reg [31:0] small_sample;
    reg [2:0] mode;
    begin
      cell_w = width / 16;
      cell_h = height / 8;
      a = x / cell_w;
      if (a > 15)
        a = 15;
      b = y / cell_h;
      if (b > 7)
        b = 7;
      ratio = 2048 + 640 * (2 * (y & 1) + (x & 1)) + ((a * 37 + b * 53 + seed * 101) & 1023);
      h = mix(x, y, seed, scene);
      mode = cell_mode(scene, seed, a, b);
      if (mode == SPARSE)
        mode = (((h >> 20) & 31) == 0) ? NORMAL : SATURATED;
      large_sample = 0;
      small_sample = 0;
      if (mode == SINGLE && x - a * cell_w < 2 && y - b * cell_h < 2) begin
        large_sample = 3800;
        small_sample = 1;
      end else begin
        if (mode == SINGLE)
          mode = SATURATED;
        case (mode)
          NORMAL: begin
            small_sample = 4 + (x * 3 + y * 5 + seed * 17 + (h & 15)) % 300;
            large_sample = ((small_sample * ratio) >> 8) + ((h >> 4) & 7);
          end
          FLAT: begin
            small_sample = 40 + 24 * ((a + 3 * b + seed) & 7);
            large_sample = (small_sample * ratio) >> 8;
          end
          SATURATED: begin
            small_sample = 300 + ((h >> 4) & 1023);
            large_sample = 4095 - ((h >> 16) & 63);
          end
          DARK: begin
            small_sample = 0;
            large_sample = (h >> 8) & 31;
          end
          MOTION: begin
            large_sample = h & 4095;
            small_sample = (h >> 12) & 1023;
          end
          default: begin
            large_sample = ((x * 4096) / width + y * 37 + seed * 11 + (h & 7)) & 4095;
            small_sample = (large_sample << 8) / ratio + ((h >> 3) & 3);
          end
        endcase
        if (large_sample > 4095)
          large_sample = 4095;
      end
      sample = {large_sample[11:0], small_sample[11:0]};
    end
  endfunction

  // RESET AND LINK BOOKKEEPING
  real core_ready_time = 0.0;
  real pix_ready_time = 0.0;
  integer rise_ring_edge = 0;
  reg [1:0] soft_bits = 2'b00;      // core, pixel soft reset in the holding register
  reg monitor_on = 1'b0;

  function real later;
    input real first;
    input real second;
    begin
      later = first > second ? first : second;
    end
  endfunction

  // OUTPUT MONITOR STATE
  reg out_open = 1'b0;
  reg skip_until_idle = 1'b0;
  reg out_draining = 1'b0;
  reg fv_last = 1'b0;
  reg lv_last = 1'b0;
  integer out_frame = 0;
  integer out_row = 0;
  integer out_column = 0;
  integer out_fv_edge = 0;
  integer out_lv_fall_edge = 0;
  integer out_width = 0;
  integer out_rows = 0;
  integer out_start = 0;
  integer out_latency = 0;
  integer out_last_latency = 0;
  integer row_latency;
  reg out_checked = 1'b0;
  reg out_window = 1'b0;
  reg out_either = 1'b0;
  integer out_index;
  integer out_misses_before = 0;
  integer out_misses_after = 0;
  integer frames_before_take = 0;
  reg out_held = 1'b0;
  integer frames_before_held = 0;
  integer latency;
  integer latency_min = 0;
  integer latency_max = 0;
  reg latency_seen = 1'b0;
  integer pixels_checked = 0;

  // INPUT DRIVER
  integer frame_index = 0;
  integer current_frame = -1;
  integer frame_start_edge = 0;
  integer planned_start_edge = 0;
  integer frames_sent = 0;
  reg frame_started = 1'b0;
  reg early_rise = 1'b0;       // this frame's fv rose before the last frame's output ended
  reg abort_frame = 1'b0;
  reg monitor_ignore = 1'b0;
  integer in_row_edge [0:MAX_ROWS-1];
  reg frame_done [0:MAX_FRAMES-1];
  reg frame_cut [0:MAX_FRAMES-1];
  integer line_core_clocks = 0;
  integer line_intervals = 0;
  real active_start_ns = 0.0;
  real active_end_ns = 0.0;

  // CURVE BUILD TIMING
  // The end of a curve build reaches the pins as cause curves_done on irq,
  // two core clocks after the build's done strobe. The case data marks a
  // frame as timed only when it builds curves and irq is low until then.
  real last_line_end_ns = 0.0;
  real line_period_ns = 0.0;
  reg curve_timing = 1'b0;
  reg curve_timed = 1'b0;
  real curve_lines = 0.0;
  real curve_lines_max = 0.0;
  integer curve_builds = 0;

  // The end of a grid build reaches no pin of its own. A frame sent into the
  // build, after a blanking far shorter than the legal one, waits in the input
  // FIFO until every build has ended, and its first pixel then raises grid_swap.
  // irq rises two core clocks later, so the figure can only read long. It is
  // taken only when irq rises well after that frame's first pixel was sent.
  reg grid_timing = 1'b0;
  real grid_line_end_ns = 0.0;
  real grid_line_period_ns = 0.0;
  real grid_next_pixel_ns = 0.0;
  real grid_lines = 0.0;
  real grid_lines_max = 0.0;
  integer grid_timed_frames = 0;
  integer grid_builds = 0;

  // FRAME END TIMING
  // The end-of-frame word leaves right after the padding line, which starts
  // one line period after the last line, and frame_end reaches irq two core
  // clocks after the word's pop. The case data marks a frame as end-timed only
  // when frame_end alone is enabled and irq is low until then.
  reg end_timing = 1'b0;
  reg end_seen = 1'b0;
  integer end_row_edge = 0;
  integer end_irq_edge = 0;

  task start_end_timing;
    input integer row;
    begin
      end_seen = 1'b0;
      if (irq !== 1'b0) begin
        $sformat(message, "irq is %b at the end of the last line of frame %0d, so its frame end cannot be timed", irq, frame_index);
        report;
      end else begin
        end_timing = 1'b1;
        end_row_edge = in_row_edge[row];
      end
    end
  endtask

  always @(posedge irq)
    if (end_timing) begin
      end_timing = 1'b0;
      end_seen = 1'b1;
      end_irq_edge = pix_edge;
    end

  function integer frame_lead;
    input [255:0] descriptor;
    begin
      frame_lead = {descriptor[228:224], descriptor[202:192]} == 0 ? LEAD : {descriptor[228:224], descriptor[202:192]};
    end
  endfunction

  task apply_pixel_period;
    input [255:0] descriptor;
    begin
      if (descriptor[167:152] == 1)
        pix_period = 2.0 * core_period;
      else if (descriptor[167:152] != 0)
        pix_period = descriptor[167:152] / 1000.0;
    end
  endtask

  task start_curve_timing;
    input [255:0] descriptor;
    begin
      last_line_end_ns = $realtime;
      line_period_ns = descriptor[31:21] * pix_period;
      curve_timed = 1'b0;
      curve_timing = descriptor[124];
      if (descriptor[120]) begin
        if (irq !== 1'b0) begin
          $sformat(message, "irq is %b at the end of frame %0d, so its grid build cannot be timed", irq, frame_index);
          report;
        end else begin
          grid_timing = 1'b1;
          grid_line_end_ns = $realtime;
          grid_line_period_ns = descriptor[31:21] * pix_period;
          grid_next_pixel_ns = 0.0;
          grid_timed_frames = grid_timed_frames + 1;
        end
      end
      if (descriptor[124] && irq !== 1'b0) begin
        $sformat(message, "irq is %b at the end of frame %0d, so its curve build cannot be timed", irq, frame_index);
        report;
        curve_timing = 1'b0;
      end
    end
  endtask

  always @(posedge irq)
    if (curve_timing) begin
      curve_lines = ($realtime - last_line_end_ns) / line_period_ns;
      if (curve_builds == 0 || curve_lines > curve_lines_max)
        curve_lines_max = curve_lines;
      curve_builds = curve_builds + 1;
      curve_timing = 1'b0;
      curve_timed = 1'b1;
    end

  always @(posedge irq)
    if (grid_timing) begin
      grid_timing = 1'b0;
      if (grid_next_pixel_ns == 0.0 || $realtime - grid_next_pixel_ns < 20.0 * pix_period) begin
        $sformat(message, "grid_swap at %0.1f ns did not wait for a build (next frame's first pixel at %0.1f ns)",
                 $realtime, grid_next_pixel_ns);
        report;
      end else begin
        grid_lines = ($realtime - grid_line_end_ns) / grid_line_period_ns;
        if (grid_builds == 0 || grid_lines > grid_lines_max)
          grid_lines_max = grid_lines;
        grid_builds = grid_builds + 1;
      end
    end

  task drive_frame;
    input first;
    reg [255:0] d;
    integer width;
    integer height;
    integer period;
    integer lines;
    integer anomaly_row;
    integer anomaly_length;
    integer fv_hold;
    integer trail;
    integer last_row;
    integer y;
    integer column;
    integer length;
    integer line_start_core;
    reg [23:0] value;
    reg ending;
    begin
      d = frames[frame_index];
      width = d[10:0];
      height = d[20:11];
      period = d[31:21];
      lines = d[73:64];
      anomaly_row = d[83:74];
      anomaly_length = d[94:84];
      fv_hold = d[218:203];
      trail = d[231:229];
      last_row = (lines < height ? lines : height) - 1;
      apply_pixel_period(d);
      current_frame = frame_index;
      abort_frame = 1'b0;
      monitor_ignore = !d[96];

      // Frame start
      if (planned_start_edge > 0) begin
        if (pix_edge >= planned_start_edge) begin
          $sformat(message, "frame %0d was to start at pixel clock %0d, now %0d", frame_index, planned_start_edge, pix_edge);
          report;
        end
        while (pix_edge < planned_start_edge)
          @(posedge pix_in_clk);
        planned_start_edge = 0;
      end else if (first) begin
        @(posedge pix_in_clk);
        while (pix_edge_time < later(core_ready_time, pix_ready_time) + 12.0 * pix_period + 8.0 * core_period)
          @(posedge pix_in_clk);
      end else begin
        @(posedge pix_in_clk);
      end
      frame_start_edge = pix_edge;
      frame_started = 1'b1;
      if (d[95] && status !== 1'b0 && first) begin
        $sformat(message, "status is %b before the first frame after a reset", status);
        report;
      end
      #(input_delay);
      pix_in_fv = 1'b1;
      pix_in_lv = 1'b0;
      repeat (frame_lead(d) - 1)
        @(posedge pix_in_clk);

      // Lines
      y = 0;
      ending = 1'b0;
      while (!ending) begin
        length = (anomaly_length != 0 && y == anomaly_row) ? anomaly_length : width;
        column = 0;
        while (column < period && !ending) begin
          @(posedge pix_in_clk);
          if (column == 0) begin
            in_row_edge[y] = pix_edge;
            if (y == 0 && grid_timing && grid_next_pixel_ns == 0.0)
              grid_next_pixel_ns = $realtime;
            line_start_core = core_edge;
            if (y == 0 && d[121])
              active_start_ns = pix_edge_time;
            if (y == 1 && d[95] && !abort_frame && status !== 1'b1) begin
              $sformat(message, "status is %b during frame %0d", status, frame_index);
              report;
            end
          end
          if (column == width - 1 && length == width && d[95] && d[96]) begin
            line_core_clocks = line_core_clocks + core_edge - line_start_core;
            line_intervals = line_intervals + width - 1;
          end
          if ((y == lines - 1 && column == length + trail) || (abort_frame && column >= length)) begin
            if (!abort_frame)
              repeat (fv_hold)
                @(posedge pix_in_clk);
            #(input_delay);
            pix_in_fv = 1'b0;
            pix_in_lv = 1'b0;
            pix_in_data = 12'd0;
            ending = 1'b1;
          end else begin
            #(input_delay);
            if (y == lines - 1 && column == length && !abort_frame)
              start_curve_timing(d);
            if (y == last_row && column == length && !abort_frame && d[219])
              start_end_timing(y);
            if (column < length) begin
              value = sample(d[55:48], d[63:56], column, y, width, height);
              pix_in_lv = 1'b1;
              pix_in_data = value[23:12];
              @(negedge pix_in_clk);
              #(input_delay);
              pix_in_data = value[11:0];
            end else begin
              pix_in_lv = 1'b0;
              pix_in_data = mix(pix_edge, y, 7, 9);
            end
            column = column + 1;
          end
        end
        y = y + 1;
      end

      // Vertical blanking
      if (!abort_frame) begin
        repeat ({d[127:125], d[47:32]} - 1)
          @(posedge pix_in_clk);
        if (d[98] && irq !== d[99]) begin
          $sformat(message, "irq is %b after frame %0d, expected %b", irq, frame_index, d[99]);
          report;
        end
        if (d[124] && !curve_timed) begin
          $sformat(message, "frame %0d: no curve build ended in its blanking", frame_index);
          report;
        end
        curve_timing = 1'b0;
        if (d[219] && !end_seen) begin
          $sformat(message, "frame %0d: frame_end did not reach irq in its blanking", frame_index);
          report;
        end else if (d[219] && end_irq_edge - end_row_edge > period + width + END_CLOCKS) begin
          $sformat(message, "frame %0d: frame_end reached irq %0d pixel clocks after its last line started, expected at most %0d",
                   frame_index, end_irq_edge - end_row_edge, period + width + END_CLOCKS);
          report;
        end
        end_timing = 1'b0;
        // The next frame may start at a held load, or its fv may rise before
        // this frame's output ends, or a reset in the drain may cut the output
        if (d[95] && d[96] && !frame_done[frame_index] && !d[97] && !d[221] && !d[223]) begin
          $sformat(message, "output of frame %0d is incomplete (%0d rows, %0d pixels of the last row)", frame_index, out_row, out_column);
          report;
        end
        if ((d[222] || early_rise) && !frame_done[frame_index - 1]) begin
          $sformat(message, "output of frame %0d did not end before frame %0d did", frame_index - 1, frame_index);
          report;
        end
      end
      early_rise = !abort_frame && d[95] && d[96] && d[223];
      frame_started = 1'b0;
      frame_index = frame_index + 1;
      frames_sent = frames_sent + 1;
    end
  endtask

  // OUTPUT MONITOR
  task cut_output;
    begin
      if (current_frame >= 0)
        frame_cut[current_frame] = 1'b1;
      out_open = 1'b0;
      out_draining = 1'b0;
      skip_until_idle = 1'b1;
    end
  endtask

  task open_output_frame;
    reg [255:0] d;
    begin
      d = frames[current_frame];
      out_frame = current_frame;
      out_width = d[10:0];
      out_rows = d[188:179];
      out_start = d[151:128];
      out_latency = d[178:168];
      // A frame cut short starts its padding line at its fv fall when that
      // comes later than one line period after the last line start
      out_last_latency = d[247:232] == 0 ? out_latency : d[247:232];
      out_checked = d[96];
      out_window = d[121];

      // A frame whose first pixel meets a load. The load clears the grid swap
      // cause that this frame start raises, with the cause enabled before and
      // after it. irq low therefore means that the frame started before the
      // handshake landed and must use the configuration from before the load.
      // irq high leaves either configuration, kept second in the case data.
      // A frame that starts as a held load lands may also take either.
      out_either = (d[123] && irq !== 1'b0) || d[222];
      if (d[123] && !out_either)
        frames_before_take = frames_before_take + 1;
      out_held = d[222];
      out_misses_before = 0;
      out_misses_after = 0;
      out_row = 0;
      out_column = 0;
      out_fv_edge = pix_edge;
      out_open = 1'b1;
    end
  endtask

  task sample_output;
    reg fv;
    reg lv;
    reg [11:0] data;
    begin
      fv = pix_out_fv;
      lv = pix_out_lv;
      data = pix_out_data;
      if ((^{fv, lv, data}) === 1'bx) begin
        $sformat(message, "unknown pixel output: fv %b lv %b data %h", fv, lv, data);
        report;
      end else if (skip_until_idle) begin
        if (!fv && !lv)
          skip_until_idle = 1'b0;
      end else if (out_draining && !(fv && lv)) begin
        out_draining = 1'b0;
        out_open = 1'b0;
        skip_until_idle = fv || lv;
      end else begin
        if (!lv && data != 12'd0) begin
          $sformat(message, "pix_out_data is %h while pix_out_lv is low", data);
          report;
        end

        // Frame start
        if (fv && !fv_last) begin
          if (out_open) begin
            $sformat(message, "pix_out_fv rose again inside output frame %0d", out_frame);
            report;
          end else if (current_frame < 0 || !frames[current_frame][95] || frame_cut[current_frame] || frame_done[current_frame]) begin
            $sformat(message, "output frame for input frame %0d, which the chip must not send", current_frame);
            report;
            skip_until_idle = 1'b1;
          end else begin
            open_output_frame;
          end
        end

        if (out_open) begin
          // Line start
          if (lv && !lv_last) begin
            if (out_row == 0 && pix_edge - out_fv_edge != FV_LEAD) begin
              $sformat(message, "frame %0d: first line starts %0d clocks after pix_out_fv, expected %0d", out_frame, pix_edge - out_fv_edge, FV_LEAD);
              report;
            end
            if (out_row >= out_rows) begin
              $sformat(message, "frame %0d: more than %0d output rows", out_frame, out_rows);
              report;
            end
            out_column = 0;
          end

          // Pixel
          if (lv && !fv) begin
            $sformat(message, "frame %0d: pix_out_lv high while pix_out_fv is low", out_frame);
            report;
          end
          if (lv) begin
            if (out_column < out_width && out_row < out_rows && out_checked) begin
              out_index = out_start + out_row * out_width + out_column;
              if (out_either) begin
                if (pix_out_data !== expected[out_index])
                  out_misses_before = out_misses_before + 1;
                if (pix_out_data !== expected[out_index + out_rows * out_width])
                  out_misses_after = out_misses_after + 1;
              end else if (pix_out_data !== expected[out_index]) begin
                $sformat(message, "frame %0d pixel (%0d, %0d): expected %h, got %h", out_frame, out_column, out_row,
                         expected[out_index], pix_out_data);
                report;
              end
              latency = pix_edge - (in_row_edge[out_row] + out_column);
              row_latency = out_row == out_rows - 1 ? out_last_latency : out_latency;
              if (latency != row_latency + K) begin
                $sformat(message, "frame %0d pixel (%0d, %0d): latency %0d pixel clocks, expected %0d", out_frame, out_column, out_row,
                         latency, row_latency + K);
                report;
              end
              if (!latency_seen || latency < latency_min)
                latency_min = latency;
              if (!latency_seen || latency > latency_max)
                latency_max = latency;
              latency_seen = 1'b1;
              pixels_checked = pixels_checked + 1;
            end
            out_column = out_column + 1;
          end

          // Line end
          if (!lv && lv_last) begin
            if (out_column != out_width) begin
              $sformat(message, "frame %0d row %0d: pix_out_lv high for %0d clocks, expected %0d", out_frame, out_row, out_column, out_width);
              report;
            end
            out_row = out_row + 1;
            out_lv_fall_edge = pix_edge;
            if (out_window && out_row == out_rows)
              active_end_ns = pix_edge_time;
          end

          // Frame end
          if (!fv && fv_last) begin
            if (out_row != out_rows) begin
              $sformat(message, "frame %0d: %0d output rows, expected %0d", out_frame, out_row, out_rows);
              report;
            end
            if (pix_edge - out_lv_fall_edge != K) begin
              $sformat(message, "frame %0d: pix_out_fv falls %0d clocks after the last line, expected %0d", out_frame, pix_edge - out_lv_fall_edge, K);
              report;
            end
            if (out_either && out_misses_before != 0 && out_misses_after != 0) begin
              $sformat(message, "frame %0d matches neither the configuration before its load (%0d pixels differ) nor after it (%0d)",
                       out_frame, out_misses_before, out_misses_after);
              report;
            end
            if (out_held && out_misses_before == 0)
              frames_before_held = frames_before_held + 1;
            frame_done[out_frame] = 1'b1;
            out_open = 1'b0;
          end
        end else if (lv && !lv_last) begin
          $sformat(message, "pix_out_lv rose outside an output frame");
          report;
        end
      end
      fv_last = fv;
      lv_last = lv;
    end
  endtask

  always @(negedge pix_out_clk)
    if (monitor_on && !monitor_ignore)
      sample_output;

  // RESETS
  task reset_event;
    begin
      curve_timing = 1'b0;
      if (frame_started)
        abort_frame = 1'b1;
      cut_output;
    end
  endtask

  // The output line in progress at a core soft reset ends within 3 pixel
  // clocks, and the pixels that it still sends are checked like any other
  task core_reset_in_line;
    begin
      curve_timing = 1'b0;
      if (frame_started)
        abort_frame = 1'b1;
      if (current_frame >= 0)
        frame_cut[current_frame] = 1'b1;
      out_draining = 1'b1;
    end
  endtask

  task reset_pulse;
    input real length;
    begin
      reset_event;
      rst_n = 1'b0;
      #(RESET_SETTLE);
      if (monitor_on && {pix_out_fv, pix_out_lv, pix_out_data, status, irq} !== 15'd0) begin
        $sformat(message, "%0.1f ns after rst_n fell: pix_out_fv %b pix_out_lv %b pix_out_data %h status %b irq %b",
                 RESET_SETTLE, pix_out_fv, pix_out_lv, pix_out_data, status, irq);
        report;
      end
      #(length - RESET_SETTLE);
      if (monitor_on && {pix_out_fv, pix_out_lv, pix_out_data, status, irq, ring_out} !== 17'd0) begin
        $sformat(message, "during rst_n: pix_out_fv %b pix_out_lv %b pix_out_data %h status %b irq %b ring_out %b",
                 pix_out_fv, pix_out_lv, pix_out_data, status, irq, ring_out);
        report;
      end
      rst_n = 1'b1;
      rise_ring_edge = ring_edge;
      core_ready_time = $realtime + INIT_CLOCKS * core_period;
      pix_ready_time = $realtime;
      soft_bits = 2'b00;
      monitor_on = 1'b1;
    end
  endtask

  // RING
  integer ring_index = 0;
  reg ring_request = 1'b0;
  reg ring_request_first = 1'b0;
  reg load_toggle = 1'b0;

  function [8*20-1:0] field_name;
    input integer bit_index;
    begin
      if (bit_index <= 10) field_name = "width";
      else if (bit_index <= 20) field_name = "height";
      else if (bit_index <= 36) field_name = "cell_step_x";
      else if (bit_index <= 52) field_name = "cell_step_y";
      else if (bit_index <= 68) field_name = "tile_step_x";
      else if (bit_index <= 84) field_name = "tile_step_y";
      else if (bit_index <= 372) field_name = "noise";
      else if (bit_index <= 388) field_name = "motion_threshold";
      else if (bit_index <= 400) field_name = "l_sat";
      else if (bit_index <= 412) field_name = "est_low";
      else if (bit_index <= 424) field_name = "est_high";
      else if (bit_index <= 436) field_name = "est_min_count";
      else if (bit_index <= 444) field_name = "clip_limit";
      else if (bit_index <= 460) field_name = "default_ratio";
      else if (bit_index == 461) field_name = "est_enable";
      else if (bit_index == 462) field_name = "pix_soft_reset";
      else if (bit_index == 463) field_name = "core_soft_reset";
      else if (bit_index <= 471) field_name = "irq_mask";
      else if (bit_index <= 479) field_name = "pending causes";
      else field_name = "offset registers";
    end
  endfunction

  task loaded;
    input [519:0] word;
    real now;
    begin
      now = $realtime;
      load_toggle = ~load_toggle;
      if (word[463] && !soft_bits[1] && !word[462] && out_open && pix_out_lv === 1'b1)
        core_reset_in_line;
      else if ((word[462] && !soft_bits[0]) || (word[463] && !soft_bits[1]))
        reset_event;
      if (!word[462] && soft_bits[0])
        pix_ready_time = now + ring_period;
      if (!word[463] && soft_bits[1])
        core_ready_time = now + ring_period + INIT_CLOCKS * core_period;
      soft_bits = word[463:462];
    end
  endtask

  task ring_access;
    input first;
    reg [519:0] word;
    reg [519:0] expected_capture;
    reg [519:0] mask;
    reg [519:0] control;
    reg [519:0] got;
    reg [519:0] difference;
    integer i;
    integer wrong;
    begin
      word = rings[4 * ring_index];
      expected_capture = rings[4 * ring_index + 1];
      mask = rings[4 * ring_index + 2];
      control = rings[4 * ring_index + 3];

      // Shift, bit 0 first
      if (first)
        while (ring_edge < rise_ring_edge + 2)
          @(posedge ring_clk);
      @(posedge ring_clk);
      if (control[2])
        for (i = 0; i < 520; i = i + 1) begin
          #(ring_delay);
          ring_in = word[i];
          @(posedge ring_clk);
        end
      for (i = 0; i < 520; i = i + 1) begin
        #(ring_delay);
        ring_in = word[i];
        got[i] = ring_out;
        @(posedge ring_clk);
      end
      if (control[2] && got !== word) begin
        $sformat(message, "ring access %0d: ring_out does not pass the shifted word on after 520 clocks", ring_index);
        report;
      end

      // Load, and a second load inside the handshake
      if (control[5])
        hold_load(control);
      #(ring_delay);
      ring_in = 1'b0;
      ring_load = 1'b1;
      @(posedge ring_clk);
      loaded(word);
      #(ring_delay);
      ring_load = 1'b0;
      if (control[3]) begin
        @(posedge ring_clk);
        #(ring_delay);
        ring_load = 1'b1;
        @(posedge ring_clk);
        #(ring_delay);
        ring_load = 1'b0;
      end

      // Status capture
      if (control[4]) begin
        for (i = 0; i < 520; i = i + 1) begin
          got[i] = ring_out;
          @(posedge ring_clk);
          #(ring_delay);
        end
        difference = (got ^ expected_capture) & mask;
        if (difference !== 520'd0) begin
          wrong = 0;
          for (i = 519; i >= 0; i = i - 1)
            if (difference[i] !== 1'b0)
              wrong = i;
          $sformat(message, "ring access %0d: status capture bit %0d (%0s) is %b, expected %b", ring_index, wrong,
                   field_name(wrong), got[wrong], expected_capture[wrong]);
          report;
        end
      end else if (control[0]) begin
        repeat (16)
          @(posedge ring_clk);
      end
      if (control[0] && irq !== control[1]) begin
        $sformat(message, "ring access %0d: irq is %b, expected %b", ring_index, irq, control[1]);
        report;
      end
      ring_index = ring_index + 1;
    end
  endtask

  task ring_align;
    input real edge_time;
    begin
      ring_running = 1'b0;
      wait (ring_idle);
      if (edge_time - ring_period / 2.0 < $realtime) begin
        $sformat(message, "ring clock alignment in the past");
        report;
      end else begin
        #(edge_time - ring_period / 2.0 - $realtime);
      end
      ring_running = 1'b1;
    end
  endtask

  // A held load waits with its word shifted in and ring_clk stopped. It lands
  // 2.25 core clocks before the drain that follows frame_end sends the copy of
  // the load ahead of it, so its own handshake lands just after that copy, and
  // the quarter clock keeps its edge off the core clock's. The next fv rises
  // while the copy crosses to the pixel domain. A load placed against the
  // build decision, or one that sets core_soft_reset inside the drain, lands
  // instead the given number of quarter core clocks after frame_end reaches
  // irq, and the frames keep their own timing.
  task hold_load;
    input [519:0] control;
    real copy_time;
    begin
      ring_running = 1'b0;
      wait (ring_idle);
      if (irq !== 1'b0) begin
        $sformat(message, "ring access %0d: irq is %b before the frame end that its load waits for", ring_index, irq);
        report;
      end
      @(posedge irq);
      if (control[6]) begin
        ring_align($realtime + control[19:8] * core_period / 4.0);
      end else begin
        copy_time = $realtime + COPY_CLOCKS * core_period;
        ring_align(copy_time - 2.25 * core_period);
        planned_start_edge = pix_edge + $rtoi((copy_time - pix_edge_time) / pix_period) + COPY_FV;
      end
    end
  endtask

  // CAPTURE MODE
  // With scan_mode high the ring runs on core_clk and rst_n reaches every
  // domain without its synchronizer, so the word is shifted on core_clk.
  task capture_mode;
    reg [519:0] word;
    reg [519:0] control;
    integer i;
    begin
      word = rings[4 * ring_index];
      control = rings[4 * ring_index + 3];
      monitor_on = 1'b0;
      rst_n = 1'b0;
      #(input_delay);
      scan_mode = 1'b1;
      scan_en = 1'b0;
      #(reset_length);
      @(posedge core_clk);
      #(input_delay);
      rst_n = 1'b1;
      repeat (INIT_CLOCKS)
        @(posedge core_clk);

      // Shift and load
      for (i = 0; i < 520; i = i + 1) begin
        #(input_delay);
        ring_in = word[i];
        @(posedge core_clk);
      end
      #(input_delay);
      ring_in = 1'b0;
      ring_load = 1'b1;
      @(posedge core_clk);
      #(input_delay);
      ring_load = 1'b0;

      // Second load inside the handshake
      @(posedge core_clk);
      #(input_delay);
      ring_load = 1'b1;
      @(posedge core_clk);
      #(input_delay);
      ring_load = 1'b0;
      repeat (32)
        @(posedge core_clk);
      if (irq !== control[1]) begin
        $sformat(message, "capture mode, ring access %0d: irq is %b, expected %b", ring_index, irq, control[1]);
        report;
      end

      // Back to mode func through rst_n
      #(input_delay);
      rst_n = 1'b0;
      #(RESET_SETTLE);
      if (irq !== 1'b0) begin
        $sformat(message, "capture mode: irq is %b %0.1f ns after rst_n fell", irq, RESET_SETTLE);
        report;
      end
      scan_mode = 1'b0;
      ring_index = ring_index + 1;
      reset_pulse(reset_length);
    end
  endtask

  always begin : ring_worker
    wait (ring_request);
    ring_access(ring_request_first);
    ring_request = 1'b0;
  end

  // STEPS
  reg running = 1'b1;
  real watchdog_ns = 0.0;

  task frame_with_event;
    input [55:0] argument;
    reg [255:0] d;
    integer target;
    integer start;
    real offset;
    real target_time;
    begin
      d = frames[frame_index];
      offset = argument[47:0] / 1000.0;
      apply_pixel_period(d);
      if (argument[55:48] == EVENT_RESET) begin
        fork
          drive_frame(1'b0);
          begin
            wait (frame_started);
            target = frame_start_edge + frame_lead(d) + d[109:100] * d[31:21] + d[120:110];
            while (pix_edge < target)
              @(posedge pix_in_clk);
            #(offset);
            reset_pulse(reset_length);
          end
        join
      end else if (argument[55:48] == EVENT_DRAIN_RESET) begin
        // rst_n the given number of quarter core clocks after the frame's
        // frame_end reaches irq, while the core drains ahead of the builds
        fork
          drive_frame(1'b0);
          begin
            wait (frame_started);
            if (irq !== 1'b0) begin
              $sformat(message, "frame %0d: irq is %b before the frame end that its reset waits for", frame_index, irq);
              report;
            end
            @(posedge irq);
            #(argument[47:0] * core_period / 4.0);
            reset_pulse(reset_length);
          end
        join
      end else if (argument[55:48] == EVENT_DRAIN_LOAD) begin
        // The frame's load is held until frame_end reaches irq
        fork
          drive_frame(1'b0);
          ring_access(1'b0);
        join
      end else begin
        // The ring clock is realigned so that the load lands on the chosen pixel.
        // A landing load is placed from the fv rise, the others from the first line.
        @(posedge pix_in_clk);
        start = pix_edge + (522.0 * ring_period + 2000.0) / pix_period;
        target = start + d[109:100] * d[31:21] + d[120:110];
        if (argument[55:48] != EVENT_LAND)
          target = target + frame_lead(d);
        target_time = pix_edge_time + (target - pix_edge) * pix_period + offset;
        planned_start_edge = start;
        fork
          drive_frame(1'b0);
          begin
            ring_align(target_time - 521.0 * ring_period);
            ring_access(1'b0);
            if (d[220])
              ring_access(1'b0);
            if (d[221])
              ring_access(1'b0);
          end
        join
      end
    end
  endtask

  task junk_traffic;
    input real length;
    real stop;
    begin
      stop = $realtime + length;
      rst_n = 1'b1;
      fork
        while ($realtime < stop) begin
          @(posedge pix_in_clk);
          #(input_delay);
          {pix_in_fv, pix_in_lv, pix_in_data} = mix(pix_edge, 1, 2, 3);
        end
        while ($realtime < stop) begin
          @(posedge ring_clk);
          #(ring_delay);
          {ring_in, ring_load} = mix(ring_edge, 4, 5, 6);
        end
      join
      pix_in_fv = 1'b0;
      pix_in_lv = 1'b0;
      pix_in_data = 12'd0;
      ring_in = 1'b0;
      ring_load = 1'b0;
    end
  endtask

  task print_figures;
    input [55:0] which;
    begin
      if (which[0]) begin
        $display("FIGURE latency_pix_clocks %0d", latency_max);
        $display("FIGURE latency_spread_pix_clocks %0d", latency_max - latency_min);
      end
      if (which[1]) begin
        $display("FIGURE active_start_ns %0.1f", active_start_ns);
        $display("FIGURE active_end_ns %0.1f", active_end_ns);
      end
      if (which[2]) begin
        if (line_intervals == 0)
          $display("FIGURE core_clocks_per_pixel 0");
        else
          $display("FIGURE core_clocks_per_pixel %0.3f", line_core_clocks * 1.0 / line_intervals);
      end
      if (which[3]) begin
        if (curve_builds == 0) begin
          $sformat(message, "no curve build was timed");
          report;
        end else begin
          $display("FIGURE curve_build_lines %0.2f", curve_lines_max);
        end
      end
      if (which[4]) begin
        if (grid_builds == 0 || grid_builds != grid_timed_frames) begin
          $sformat(message, "%0d of %0d grid builds were timed", grid_builds, grid_timed_frames);
          report;
        end else begin
          $display("FIGURE grid_build_lines %0.2f", grid_lines_max);
        end
      end
    end
  endtask

  task execute;
    input [63:0] entry;
    reg [55:0] argument;
    begin
      argument = entry[55:0];
      case (entry[63:56])
        STEP_END:
          running = 1'b0;
        STEP_WATCHDOG:
          watchdog_ns = argument;
        STEP_RESET:
          reset_pulse(argument);
        STEP_RING:
          ring_access(argument[0]);
        STEP_RING_FORK: begin
          ring_request_first = argument[0];
          ring_request = 1'b1;
        end
        STEP_RING_JOIN:
          wait (!ring_request);
        STEP_FRAME:
          drive_frame(argument[0]);
        STEP_FRAME_EVENT:
          frame_with_event(argument);
        STEP_RING_THEN_RESET:
          fork
            ring_access(1'b0);
            begin
              @(load_toggle);
              #(argument / 1000.0);
              reset_pulse(reset_length);
            end
          join
        STEP_PIX_CLOCK: begin
          pix_running = argument[0];
          if (argument[0])
            pix_ready_time = later(pix_ready_time, $realtime);
        end
        STEP_CORE_CLOCK: begin
          if (argument == 0) begin
            core_running = 1'b0;
          end else begin
            core_period = argument == 1 ? nominal_core_period : argument / 1000.0;
            core_running = 1'b1;
          end
        end
        STEP_WAIT:
          #(argument);
        STEP_STATUS:
          if (status !== argument[0]) begin
            $sformat(message, "status is %b, expected %b", status, argument[0]);
            report;
          end
        STEP_JUNK:
          junk_traffic(argument);
        STEP_FIGURES:
          print_figures(argument);
        STEP_CAPTURE:
          capture_mode;
        default: begin
          $sformat(message, "unknown step %0d", entry[63:56]);
          report;
          running = 1'b0;
        end
      endcase
    end
  endtask

  task finish_run;
    begin
      $display("SUMMARY test %0s: %0d frames, %0d pixels checked, %0d ring accesses, %0d errors",
               test_name, frames_sent, pixels_checked, ring_index, errors);
      if (frames_before_take != 0)
        $display("NOTE %0d frames started before the handshake of their load landed", frames_before_take);
      if (frames_before_held != 0)
        $display("NOTE %0d frames ran on the configuration from before a held load", frames_before_held);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors in test %0s", errors, test_name);
      end
      $finish;
    end
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $sformat(message, "watchdog expired at step %0d", step_index);
    report;
    finish_run;
  end

  // MAIN
  initial begin : main
    integer i;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("reports=%d", max_reports))
      max_reports = 20;
    if ($value$plusargs("period_ns=%f", nominal_core_period))
      core_period = nominal_core_period;
    for (i = 0; i < MAX_FRAMES; i = i + 1) begin
      frame_done[i] = 1'b0;
      frame_cut[i] = 1'b0;
    end
    $sformat(path, "%0s/%0s_steps.hex", cases_dir, test_name);
    $readmemh(path, steps);
    $sformat(path, "%0s/%0s_frames.hex", cases_dir, test_name);
    $readmemh(path, frames);
    $sformat(path, "%0s/%0s_ring.hex", cases_dir, test_name);
    $readmemh(path, rings);
    $sformat(path, "%0s/%0s_pixels.hex", cases_dir, test_name);
    $readmemh(path, expected);

    // Clock phases differ between runs that start from junk
    if (test_name == "random_start") begin
      #((mix(11, 12, 13, 14) % 9000) / 1000.0);
      core_running = 1'b1;
      #((mix(15, 16, 17, 18) % 19000) / 1000.0);
      pix_running = 1'b1;
      #((mix(19, 20, 21, 22) % 90000) / 1000.0);
      ring_running = 1'b1;
    end else begin
      core_running = 1'b1;
      #1.3;
      pix_running = 1'b1;
      ring_running = 1'b1;
    end

    while (running) begin
      execute(steps[step_index]);
      step_index = step_index + 1;
    end
    finish_run;
  end

endmodule
