// Cell sums of valid sample pairs and the grid build at frame end.
module ratio_estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        level_valid,
    input  wire [10:0] level_x,
    input  wire [9:0]  level_row,
    input  wire        level_pad,
    input  wire [11:0] level_large,
    input  wire [11:0] level_small,
    input  wire [10:0] config_width,
    input  wire [9:0]  config_height,
    input  wire [11:0] config_est_low,
    input  wire [11:0] config_est_high,
    input  wire [11:0] config_est_min_count,
    input  wire        grid_build_start,
    input  wire        grid_build_default,  // valid with grid_build_start
    input  wire [15:0] grid_build_ratio,    // held through the build
    input  wire        sums_clear_start,
    output reg         grid_build_done,
    output reg         sums_clear_done,
    output wire        grid_read_enable,
    output wire [7:0]  grid_read_address,
    input  wire [63:0] grid_read_data,
    output wire        grid_write_enable,
    output wire [7:0]  grid_write_address,
    output wire [63:0] grid_write_data
);

    localparam [4:0] SLOT_DIVIDE = 5'd6;
    localparam [4:0] SLOT_CHECK = 5'd7;
    localparam [4:0] SLOT_RESULT = 5'd24;
    localparam [4:0] SLOT_WRITE = 5'd25;
    localparam [7:0] LAST_KNOT = 8'd152;

    wire [6:0]  cell_width;
    wire [6:0]  cell_height;

    // PIXEL POSITION

    reg  [6:0]  column_offset;
    reg  [3:0]  column_index;
    reg         column_last;         // next pixel is the last of its cell
    reg  [6:0]  row_offset;
    reg  [2:0]  row_cell;
    wire        row_start;
    wire        frame_first;
    wire [6:0]  current_offset;
    wire [3:0]  current_index;
    wire        cell_last;
    wire        row_end;

    // CELL SUMS

    // even_* also holds the knot sums SL, SS and N during a build, so it is
    // wide enough for four cells
    reg  [25:0] even_large_sum;
    reg  [25:0] even_small_sum;
    reg  [17:0] even_count;
    reg  [23:0] odd_large_sum;
    reg  [23:0] odd_small_sum;
    reg  [15:0] odd_count;
    wire        valid_pair;
    wire        even_clear;
    wire        odd_clear;
    wire [25:0] pixel_base_large;
    wire [25:0] pixel_base_small;
    wire [17:0] pixel_base_count;
    wire [25:0] pixel_large_sum;
    wire [25:0] pixel_small_sum;
    wire [17:0] pixel_count;

    // CELL SUM MEMORY

    wire        rmw_start;
    reg  [2:0]  rmw_stage;           // odd read, even write, odd write
    reg  [7:0]  rmw_cell;            // cell row, cell column, row parity
    wire [8:0]  rmw_address;
    wire        rmw_odd;
    wire [25:0] merge_base_large;
    wire [25:0] merge_base_small;
    wire [17:0] merge_base_count;
    wire [25:0] merge_large_sum;
    wire [25:0] merge_small_sum;
    wire [17:0] merge_count;
    wire        cs_enable;
    wire        cs_write;
    wire [8:0]  cs_address;
    wire [63:0] cs_write_data;
    wire [63:0] cs_read_data;
    reg  [63:0] cs_data;

    // BUILD SEQUENCE

    reg         build_active;
    reg         build_default;
    reg         clear_active;
    reg         build_owed;
    reg         clear_owed;
    reg  [7:0]  knot_address;        // 17*j + i
    reg  [4:0]  knot_column;
    reg  [3:0]  knot_row;
    reg  [1:0]  channel;
    reg  [4:0]  slot_step;
    reg  [8:0]  clear_address;
    wire        estimating;
    wire        slot_end;
    wire        knot_end;
    wire        last_clear;
    wire [1:0]  cell_select;
    wire [3:0]  cell_column;
    wire [2:0]  cell_row;
    wire        cell_inside;
    wire        build_read;
    wire [8:0]  build_address;
    reg  [1:0]  build_read_delay;
    reg  [63:0] knot_word;
    reg  [11:0] build_min_count;

    // DIVIDER

    reg  [26:0] remainder;
    reg  [15:0] quotient;
    reg         overflow;            // quotient of 65536 or more
    reg         enough;              // N reaches the minimum count
    reg         checking;            // slot cycle 7
    reg         dividing;            // slot cycles 8 to 23
    wire [34:0] numerator;
    wire [26:0] candidate;
    wire [27:0] trial;
    wire        fits;
    wire [15:0] ratio;

    assign cell_width = config_width[10:4];
    assign cell_height = config_height[9:3];

    // PIXEL POSITION

    assign row_start = (level_x == 11'd0);
    assign frame_first = row_start & (level_row == 10'd0);
    assign current_offset = row_start ? 7'd0 : column_offset;
    assign current_index = row_start ? 4'd0 : column_index;
    assign cell_last = ~row_start & column_last;
    assign row_end = cell_last & (column_index == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_offset <= 7'd0;
            column_index <= 4'd0;
            column_last <= 1'b0;
        end else if (level_valid) begin
            if (cell_last) begin
                column_offset <= 7'd0;
            end else begin
                column_offset <= current_offset + 1'b1;
            end
            column_index <= current_index + cell_last;
            column_last <= ~cell_last & (current_offset + 7'd2 == cell_width);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_offset <= 7'd0;
            row_cell <= 3'd0;
        end else if (level_valid & frame_first) begin
            row_offset <= 7'd0;
            row_cell <= 3'd0;
        end else if (level_valid & row_end) begin
            if (row_offset + 1'b1 == cell_height) begin
                row_offset <= 7'd0;
                row_cell <= row_cell + 1'b1;
            end else begin
                row_offset <= row_offset + 1'b1;
            end
        end
    end

    // PIXEL SUMS

    // The last pixel of a cell starts a read-modify-write of both channels:
    // even read, odd read, even write, odd write. The even sums are cleared
    // in the cycle that the next cell's first pixel may add to them.
    assign valid_pair = level_valid & ~level_pad & (level_large >= config_est_low) & (level_large <= config_est_high) & (level_small != 12'd0);
    assign even_clear = rmw_stage[1];
    assign odd_clear = rmw_stage[2];

    assign pixel_base_large = level_x[0] ? {2'd0, odd_large_sum} : (even_clear ? 26'd0 : even_large_sum);
    assign pixel_base_small = level_x[0] ? {2'd0, odd_small_sum} : (even_clear ? 26'd0 : even_small_sum);
    assign pixel_base_count = level_x[0] ? {2'd0, odd_count} : (even_clear ? 18'd0 : even_count);
    assign pixel_large_sum = pixel_base_large + {14'd0, level_large};
    assign pixel_small_sum = pixel_base_small + {14'd0, level_small};
    assign pixel_count = pixel_base_count + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_large_sum <= 26'd0;
            even_small_sum <= 26'd0;
            even_count <= 18'd0;
        end else if (clear_active | (estimating & (slot_step == 5'd0))) begin
            even_large_sum <= 26'd0;
            even_small_sum <= 26'd0;
            even_count <= 18'd0;
        end else if (estimating & build_read_delay[1]) begin
            even_large_sum <= merge_large_sum;
            even_small_sum <= merge_small_sum;
            even_count <= merge_count;
        end else if (valid_pair & ~level_x[0]) begin
            even_large_sum <= pixel_large_sum;
            even_small_sum <= pixel_small_sum;
            even_count <= pixel_count;
        end else if (even_clear) begin
            even_large_sum <= 26'd0;
            even_small_sum <= 26'd0;
            even_count <= 18'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_large_sum <= 24'd0;
            odd_small_sum <= 24'd0;
            odd_count <= 16'd0;
        end else if (clear_active) begin
            odd_large_sum <= 24'd0;
            odd_small_sum <= 24'd0;
            odd_count <= 16'd0;
        end else if (valid_pair & level_x[0]) begin
            odd_large_sum <= pixel_large_sum[23:0];
            odd_small_sum <= pixel_small_sum[23:0];
            odd_count <= pixel_count[15:0];
        end else if (odd_clear) begin
            odd_large_sum <= 24'd0;
            odd_small_sum <= 24'd0;
            odd_count <= 16'd0;
        end
    end

    // READ-MODIFY-WRITE

    assign rmw_start = level_valid & cell_last & ~level_pad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rmw_stage <= 3'd0;
            rmw_cell <= 8'd0;
        end else begin
            rmw_stage <= {rmw_stage[1:0], rmw_start};
            if (rmw_start) begin
                rmw_cell <= {row_cell, column_index, level_row[0]};
            end
        end
    end

    assign rmw_address = rmw_start ? {row_cell, column_index, level_row[0], 1'b0} : {rmw_cell, ~rmw_stage[1]};

    // One adder merges a CS word into the sums: the cell's at a write-back,
    // the knot's during a build
    assign rmw_odd = rmw_stage[2];
    assign merge_base_large = rmw_odd ? {2'd0, odd_large_sum} : even_large_sum;
    assign merge_base_small = rmw_odd ? {2'd0, odd_small_sum} : even_small_sum;
    assign merge_base_count = rmw_odd ? {2'd0, odd_count} : even_count;
    assign merge_large_sum = merge_base_large + {2'd0, cs_data[63:40]};
    assign merge_small_sum = merge_base_small + {2'd0, cs_data[39:16]};
    assign merge_count = merge_base_count + {2'd0, cs_data[15:0]};

    // CELL SUM MEMORY

    assign cs_enable = clear_active | build_read | rmw_start | (rmw_stage != 3'd0);
    assign cs_write = clear_active | rmw_stage[1] | rmw_stage[2];
    assign cs_address = clear_active ? clear_address : (estimating ? build_address : rmw_address);
    assign cs_write_data = clear_active ? 64'd0 : {merge_large_sum[23:0], merge_small_sum[23:0], merge_count[15:0]};

    sram_512x64 u_cs (
        .clk(clk),
        .enable(cs_enable),
        .write(cs_write),
        .address(cs_address),
        .write_data(cs_write_data),
        .read_data(cs_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_data <= 64'd0;
        end else begin
            cs_data <= cs_read_data;
        end
    end

    // BUILD SEQUENCE

    // Schedule of one knot: four slots of 25 cycles, one a channel,
    // and a grid write in cycle 25 of the last slot.
    // Slot cycle 0 to 3  CS reads of cells (i-1,j-1), (i,j-1), (i-1,j), (i,j)
    // Slot cycle 2 to 5  sums of the cells that lie inside the grid
    // Slot cycle 6       numerator and divider load
    // Slot cycle 7       quotient of 65536 or more
    // Slot cycle 8 to 23 quotient bits 15 to 0
    // Slot cycle 24      ratio or current ratio into the knot word
    assign estimating = build_active & ~build_default;
    assign knot_end = build_default | ((channel == 2'd3) & (slot_step == SLOT_WRITE));
    assign slot_end = (channel != 2'd3) & (slot_step == SLOT_RESULT);
    assign last_clear = (clear_address == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_active <= 1'b0;
            build_default <= 1'b0;
            clear_active <= 1'b0;
            build_owed <= 1'b0;
            clear_owed <= 1'b0;
            knot_address <= 8'd0;
            knot_column <= 5'd0;
            knot_row <= 4'd0;
            channel <= 2'd0;
            slot_step <= 5'd0;
            clear_address <= 9'd0;
            grid_build_done <= 1'b0;
            sums_clear_done <= 1'b0;
        end else begin
            grid_build_done <= 1'b0;
            sums_clear_done <= 1'b0;
            if (grid_build_start) begin
                build_active <= 1'b1;
                build_default <= grid_build_default;
                build_owed <= 1'b1;
                knot_address <= 8'd0;
                knot_column <= 5'd0;
                knot_row <= 4'd0;
                channel <= 2'd0;
                slot_step <= 5'd0;
            end else if (build_active) begin
                if (knot_end) begin
                    channel <= 2'd0;
                    slot_step <= 5'd0;
                    knot_address <= knot_address + 1'b1;
                    if (knot_column == 5'd16) begin
                        knot_column <= 5'd0;
                        knot_row <= knot_row + 1'b1;
                    end else begin
                        knot_column <= knot_column + 1'b1;
                    end
                    if (knot_address == LAST_KNOT) begin
                        build_active <= 1'b0;
                        clear_active <= 1'b1;
                        clear_address <= 9'd0;
                    end
                end else if (slot_end) begin
                    channel <= channel + 1'b1;
                    slot_step <= 5'd0;
                end else begin
                    slot_step <= slot_step + 1'b1;
                end
            end
            if (sums_clear_start) begin
                clear_owed <= 1'b1;
                if (~grid_build_start & ~build_active) begin
                    clear_active <= 1'b1;
                    clear_address <= 9'd0;
                end
            end
            if (clear_active) begin
                clear_address <= clear_address + 1'b1;
                if (last_clear) begin
                    clear_active <= 1'b0;
                    build_owed <= 1'b0;
                    clear_owed <= 1'b0;
                    grid_build_done <= build_owed;
                    sums_clear_done <= clear_owed;
                end
            end
        end
    end

    // CELL READS OF A KNOT

    assign cell_select = slot_step[1:0];
    assign cell_column = knot_column[3:0] + {3'd0, cell_select[0]} - 4'd1;
    assign cell_row = knot_row[2:0] + {2'd0, cell_select[1]} - 3'd1;
    assign cell_inside = (cell_select[0] ? (knot_column != 5'd16) : (knot_column != 5'd0)) & (cell_select[1] ? (knot_row != 4'd8) : (knot_row != 4'd0));
    assign build_read = estimating & (slot_step[4:2] == 3'd0) & cell_inside;
    assign build_address = {cell_row, cell_column, channel};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_read_delay <= 2'd0;
        end else begin
            build_read_delay <= {build_read_delay[0], build_read};
        end
    end

    // DIVIDER

    // ratio = (SL*256 + SS/2) / SS by restoring division. The first step
    // compares SS with the numerator's upper bits, which tells a quotient
    // of 65536 or more; 16 steps then give the quotient bits.
    assign numerator = {1'b0, even_large_sum, 8'd0} + {10'd0, even_small_sum[25:1]};
    assign candidate = checking ? remainder : {remainder[25:0], quotient[15]};
    assign trial = {1'b0, candidate} - {2'd0, even_small_sum};
    assign fits = ~trial[27];
    assign ratio = overflow ? 16'hffff : quotient;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 27'd0;
            quotient <= 16'd0;
            overflow <= 1'b0;
            enough <= 1'b0;
            checking <= 1'b0;
            dividing <= 1'b0;
        end else if (estimating) begin
            checking <= (slot_step == SLOT_DIVIDE);
            dividing <= (slot_step >= SLOT_CHECK) & (slot_step < SLOT_RESULT - 5'd1);
            if (slot_step == SLOT_DIVIDE) begin
                remainder <= {8'd0, numerator[34:16]};
                quotient <= numerator[15:0];
                overflow <= 1'b0;
                enough <= (even_count != 18'd0) & (even_count >= {6'd0, build_min_count});
            end else if (checking) begin
                overflow <= fits;
            end else if (dividing) begin
                if (fits) begin
                    remainder <= trial[26:0];
                end else begin
                    remainder <= candidate;
                end
                quotient <= {quotient[14:0], fits};
            end
        end
    end

    // KNOT WORD

    // Starts as the active grid's word, so a knot with too few pairs keeps
    // its current ratio in that channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            knot_word <= 64'd0;
        end else if (estimating) begin
            if ((channel == 2'd0) & (slot_step == 5'd2)) begin
                knot_word <= grid_read_data;
            end else if ((slot_step == SLOT_RESULT) & enough) begin
                case (channel)
                    2'd0: knot_word[15:0] <= ratio;
                    2'd1: knot_word[31:16] <= ratio;
                    2'd2: knot_word[47:32] <= ratio;
                    default: knot_word[63:48] <= ratio;
                endcase
            end
        end
    end

    // BUILD SETTINGS

    // The configuration may change once the frame has drained, so a build
    // keeps the minimum count it started with
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_min_count <= 12'd0;
        end else if (grid_build_start) begin
            build_min_count <= config_est_min_count;
        end
    end

    // GRID PORT

    assign grid_read_enable = estimating & (channel == 2'd0) & (slot_step == 5'd0);
    assign grid_read_address = knot_address;
    assign grid_write_enable = build_active & knot_end;
    assign grid_write_address = knot_address;
    assign grid_write_data = build_default ? {4{grid_build_ratio}} : knot_word;

endmodule
