// One register stage on the pixel stream with the black-level offset registers.
module black_level (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_rst_n, // rst_n only, so a soft reset keeps the offsets
    input  wire        config_load,
    input  wire [39:0] sent_black_level_offset, // copy sent with the geometry, four 10-bit offsets
    input  wire        pixel_valid,
    input  wire [10:0] pixel_x,
    input  wire [9:0]  pixel_row,
    input  wire        pixel_pad,
    input  wire [11:0] pixel_large,
    input  wire [11:0] pixel_small,
    output reg         level_valid,
    output reg  [10:0] level_x,
    output reg  [9:0]  level_row,
    output reg         level_pad,
    output reg  [11:0] level_large,
    output reg  [11:0] level_small,
    output wire [39:0] offset_readback
);

    reg [39:0] offset; // channel c in bits 10c+9:10c

    // PIXEL REGISTER STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= 1'b0;
            level_x <= 11'd0;
            level_row <= 10'd0;
            level_pad <= 1'b0;
            level_large <= 12'd0;
            level_small <= 12'd0;
        end else begin
            level_valid <= pixel_valid;
            level_x <= pixel_x;
            level_row <= pixel_row;
            level_pad <= pixel_pad;
            level_large <= pixel_large;
            level_small <= pixel_small;
        end
    end

    // OFFSET REGISTERS
    // The offsets are loaded and read back but not applied in this revision.
    always @(posedge clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            offset <= 40'd0;
        end else if (config_load) begin
            offset <= sent_black_level_offset;
        end
    end

    assign offset_readback = offset;

endmodule
