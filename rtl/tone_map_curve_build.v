// Sequencer for HIST clearing, identity curves and the clip-limited curve build.
module tone_map_curve_build (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  config_clip_limit,
    input  wire        curve_init_start,
    output reg         curve_init_done,
    input  wire        hist_clear_start,
    output reg         hist_clear_done,
    input  wire        curve_build_start,
    output reg         curve_build_done,
    input  wire        pipeline_busy,     // a pixel is in the tone map pipeline
    output wire        active,            // the sequencer owns HIST and the curve banks
    output wire        hist_enable,
    output wire        hist_write,        // write data is zero
    output wire [9:0]  hist_address,
    input  wire [31:0] hist_data,         // HIST read register
    output wire [3:0]  curve_write,       // one per bank
    output wire [8:0]  curve_address,
    output wire [31:0] curve_write_data
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] CLEAR  = 3'd1;
    localparam [2:0] SUM    = 3'd2;
    localparam [2:0] CLIP   = 3'd3;
    localparam [2:0] EXCESS = 3'd4;
    localparam [2:0] DIVIDE = 3'd5;
    localparam [2:0] CURVE  = 3'd6;

    reg  [2:0]  state;
    reg  [9:0]  step;
    reg  [4:0]  tile;                    // 8*row + column
    reg         init_pending;
    reg         clear_pending;
    reg         build_pending;
    reg         identity_fill;           // the clear also writes identity curves
    reg  [3:0]  read_delay;              // a build read 1 to 4 cycles ago
    reg  [2:0]  count_delay;             // a count added 1, 2 and 3 cycles ago
    reg  [21:0] total;                   // sum of the tile's counts
    reg  [19:0] clip;
    reg  [21:0] excess;
    reg  [21:0] remainder;
    reg  [31:0] reciprocal;
    reg  [21:0] cumulative;
    reg  [5:0]  knot;
    reg  [15:0] previous_value;
    reg  [15:0] low_clipped;
    reg  [15:0] high_clipped;
    reg  [15:0] low_excess;
    reg  [15:0] high_excess;
    reg  [31:0] partial_low;
    reg  [23:0] partial_middle;
    reg  [16:0] partial_high;
    reg  [31:0] product;
    reg  [7:0]  build_clip_limit;        // clip limit of the frame being built

    wire        last_step;
    wire        read_issue;
    wire        curve_state;
    wire [21:0] divisor;
    wire        divisor_zero;
    wire [15:0] excess_share;
    wire [22:0] trial;
    wire        dividend_bit;
    wire        low_over;
    wire        high_over;
    wire [16:0] increment;
    wire [21:0] multiplicand;
    wire [31:0] multiplier;
    wire [31:0] product_low;
    wire [23:0] product_middle;
    wire [16:0] product_high;
    wire        identity_mode;
    wire [5:0]  identity_knot;
    wire [5:0]  identity_next;
    wire [15:0] low_value;
    wire [15:0] high_value;

    // SEQUENCE
    assign last_step = (state == CLEAR  && step == 10'd1023) ||
                       (state == SUM    && step == 10'd33) ||
                       (state == CLIP   && step == 10'd2) ||
                       (state == EXCESS && step == 10'd34) ||
                       (state == DIVIDE && step == 10'd31) ||
                       (state == CURVE  && step == 10'd69);

    // The configuration may change once the frame has drained
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_clip_limit <= 8'd0;
        end else if (curve_build_start) begin
            build_clip_limit <= config_clip_limit;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 10'd0;
            tile <= 5'd0;
            init_pending <= 1'b0;
            clear_pending <= 1'b0;
            build_pending <= 1'b0;
            identity_fill <= 1'b0;
            curve_init_done <= 1'b0;
            hist_clear_done <= 1'b0;
            curve_build_done <= 1'b0;
        end else begin
            curve_init_done <= 1'b0;
            hist_clear_done <= 1'b0;
            curve_build_done <= 1'b0;
            if (curve_init_start) begin
                init_pending <= 1'b1;
            end
            if (hist_clear_start) begin
                clear_pending <= 1'b1;
            end
            if (curve_build_start) begin
                build_pending <= 1'b1;
            end
            if (state == IDLE) begin
                step <= 10'd0;
                tile <= 5'd0;
                if (!pipeline_busy && init_pending) begin
                    state <= CLEAR;
                    identity_fill <= 1'b1;
                    init_pending <= 1'b0;
                end else if (!pipeline_busy && clear_pending) begin
                    state <= CLEAR;
                    identity_fill <= 1'b0;
                    clear_pending <= 1'b0;
                end else if (!pipeline_busy && build_pending) begin
                    state <= SUM;
                    build_pending <= 1'b0;
                end
            end else if (!last_step) begin
                step <= step + 10'd1;
            end else begin
                step <= 10'd0;
                case (state)
                    CLEAR: begin
                        state <= IDLE;
                        curve_init_done <= identity_fill;
                        hist_clear_done <= ~identity_fill;
                    end
                    SUM: begin
                        state <= CLIP;
                    end
                    CLIP: begin
                        state <= EXCESS;
                    end
                    EXCESS: begin
                        state <= DIVIDE;
                    end
                    DIVIDE: begin
                        state <= CURVE;
                    end
                    default: begin
                        tile <= tile + 5'd1;
                        if (tile == 5'd31) begin
                            state <= IDLE;
                            curve_build_done <= 1'b1;
                        end else begin
                            state <= SUM;
                        end
                    end
                endcase
            end
        end
    end

    assign active = (state != IDLE);
    assign curve_state = (state == CURVE);

    // HIST ACCESS
    // The curve pass reads a word and clears it in the next cycle, so each word's two
    // counts are taken from the read register in two successive cycles.
    assign read_issue = ((state == SUM || state == EXCESS) && step < 10'd32) ||
                        (curve_state && step < 10'd64 && !step[0]);

    assign hist_enable = (state == CLEAR) || read_issue || (curve_state && step < 10'd64);
    assign hist_write = (state == CLEAR) || (curve_state && step[0]);
    assign hist_address = (state == CLEAR) ? step :
                          curve_state ? {tile, step[5:1]} :
                          {tile, step[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= 4'd0;
        end else begin
            read_delay <= {read_delay[2:0], read_issue};
        end
    end

    // CLIPPING
    // Registered one cycle behind the read register, so a word's counts are clipped in the
    // third cycle after its read.
    assign low_over = ({4'd0, hist_data[15:0]} > clip);
    assign high_over = ({4'd0, hist_data[31:16]} > clip);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_clipped <= 16'd0;
            high_clipped <= 16'd0;
            low_excess <= 16'd0;
            high_excess <= 16'd0;
        end else begin
            low_clipped <= low_over ? clip[15:0] : hist_data[15:0];
            high_clipped <= high_over ? clip[15:0] : hist_data[31:16];
            low_excess <= low_over ? hist_data[15:0] - clip[15:0] : 16'd0;
            high_excess <= high_over ? hist_data[31:16] - clip[15:0] : 16'd0;
        end
    end

    // TILE SUMS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 22'd0;
            excess <= 22'd0;
            clip <= 20'd0;
        end else begin
            if (state == SUM && step == 10'd0) begin
                total <= 22'd0;
            end else if (state == SUM && read_delay[1]) begin
                total <= total + {6'd0, hist_data[15:0]} + {6'd0, hist_data[31:16]};
            end
            if (state == CLIP && last_step) begin
                clip <= product[23:4];
            end
            if (state == EXCESS && step == 10'd0) begin
                excess <= 22'd0;
            end else if (state == EXCESS && read_delay[2]) begin
                excess <= excess + {6'd0, low_excess} + {6'd0, high_excess};
            end
        end
    end

    // RECIPROCAL
    // Restoring division of 65535*65536 by the curve total, one quotient bit a cycle.
    assign divisor = total - {16'd0, excess[5:0]};
    assign divisor_zero = (divisor == 22'd0);
    assign excess_share = excess[21:6];
    assign dividend_bit = ~step[4];
    assign trial = {remainder, dividend_bit} - {1'b0, divisor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 22'd0;
            reciprocal <= 32'd0;
        end else if (state == DIVIDE) begin
            if (trial[22]) begin
                remainder <= {remainder[20:0], dividend_bit};
                reciprocal <= {reciprocal[30:0], 1'b0};
            end else begin
                remainder <= trial[21:0];
                reciprocal <= {reciprocal[30:0], 1'b1};
            end
        end else begin
            remainder <= 22'd0;
        end
    end

    // CUMULATIVE COUNTS
    assign increment = {1'b0, read_delay[3] ? high_clipped : low_clipped} + {1'b0, excess_share};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cumulative <= 22'd0;
            count_delay <= 3'd0;
        end else begin
            count_delay <= {count_delay[1:0], curve_state & (read_delay[2] | read_delay[3])};
            if (curve_state && step == 10'd0) begin
                cumulative <= 22'd0;
            end else if (curve_state && (read_delay[2] || read_delay[3])) begin
                cumulative <= cumulative + {5'd0, increment};
            end
        end
    end

    // SHARED MULTIPLIER
    // Two stages. It forms the clip level from the tile sum, then each cumulative count
    // times the reciprocal. Their product never exceeds 65535*65536, so the low 32 bits
    // are exact, and each partial product keeps only the bits below bit 32.
    assign multiplicand = curve_state ? cumulative : {6'd0, total[21:6]};
    assign multiplier = curve_state ? reciprocal : {24'd0, build_clip_limit};
    assign product_low = multiplicand[7:0] * multiplier;
    assign product_middle = multiplicand[14:8] * multiplier[23:0];
    assign product_high = multiplicand[21:15] * multiplier[16:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low <= 32'd0;
            partial_middle <= 24'd0;
            partial_high <= 17'd0;
            product <= 32'd0;
        end else begin
            partial_low <= product_low;
            partial_middle <= product_middle;
            partial_high <= product_high;
            product <= partial_low + {partial_middle, 8'd0} + {partial_high, 15'd0};
        end
    end

    // CURVE WORDS
    // Word k holds v[k] and v[k+1], so each new value completes the word below it.
    assign identity_mode = (state == CLEAR) || divisor_zero;
    assign identity_knot = (state == CLEAR) ? step[5:0] : knot;
    assign identity_next = identity_knot + 6'd1;
    assign low_value = identity_mode ? {identity_knot, 10'd0} : previous_value;
    assign high_value = (identity_mode && identity_knot == 6'd63) ? 16'hFFFF :
                        identity_mode ? {identity_next, 10'd0} :
                        product[31:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            knot <= 6'd0;
            previous_value <= 16'd0;
        end else if (curve_state && step == 10'd0) begin
            knot <= 6'd0;
            previous_value <= 16'd0;
        end else if (curve_state && count_delay[2]) begin
            knot <= knot + 6'd1;
            previous_value <= high_value;
        end
    end

    assign curve_write = (state == CLEAR && identity_fill && !step[9]) ? 4'b1111 :
                         (curve_state && count_delay[2]) ? (4'b0001 << {tile[3], tile[0]}) :
                         4'b0000;
    assign curve_address = (state == CLEAR) ? step[8:0] : {tile[4], tile[2:1], knot};
    assign curve_write_data = {high_value, low_value};

endmodule
