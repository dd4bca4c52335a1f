// Asynchronous FIFO in flip-flops with Gray-coded pointers between two clocks.
module async_fifo #(
    parameter WIDTH = 29,
    parameter ADDRESS_WIDTH = 3
) (
    input  wire                 write_clk,
    input  wire                 write_rst_n,
    input  wire                 write_clear,
    input  wire                 write_enable,
    input  wire [WIDTH-1:0]     write_data,
    output wire                 write_full,
    input  wire                 read_clk,
    input  wire                 read_rst_n,
    input  wire                 read_clear,
    input  wire                 read_enable,
    output wire [WIDTH-1:0]     read_data,
    output wire                 read_empty
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    reg  [WIDTH-1:0]         memory [0:DEPTH-1];
    reg  [ADDRESS_WIDTH:0]   write_binary;
    reg  [ADDRESS_WIDTH:0]   write_gray;
    reg  [ADDRESS_WIDTH:0]   read_binary;
    reg  [ADDRESS_WIDTH:0]   read_gray;
    wire [ADDRESS_WIDTH:0]   read_gray_sync;
    wire [ADDRESS_WIDTH:0]   write_gray_sync;
    reg  [ADDRESS_WIDTH:0]   read_gray_settled;
    reg  [ADDRESS_WIDTH:0]   write_gray_settled;
    wire [ADDRESS_WIDTH:0]   write_binary_next;
    wire [ADDRESS_WIDTH:0]   read_binary_next;
    wire                     write_accept;
    wire                     read_accept;

    // WRITE SIDE

    assign write_full = (write_gray == {~read_gray_settled[ADDRESS_WIDTH:ADDRESS_WIDTH-1], read_gray_settled[ADDRESS_WIDTH-2:0]});
    assign write_accept = write_enable & ~write_full & ~write_clear;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_gray <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (write_clear) begin
            write_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_gray <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // The storage has no reset. It is read only where it has been written,
    // and a reset of this side must not change a word the other side reads.
    always @(posedge write_clk) begin
        if (write_accept) begin
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
        end
    end

    // READ SIDE

    assign read_empty = (read_gray == write_gray_settled);
    assign read_accept = read_enable & ~read_empty & ~read_clear;
    assign read_binary_next = read_binary + 1'b1;
    assign read_data = memory[read_binary[ADDRESS_WIDTH-1:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (read_clear) begin
            read_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // POINTER SYNCHRONIZERS

    // A reset of the other side moves its pointer by more than one Gray step.
    // The extra settle register lets the link fall reach each side before
    // such a pointer does, so the side is cleared before it can act on it.

    genvar i;
    generate
        for (i = 0; i <= ADDRESS_WIDTH; i = i + 1) begin : pointer_sync
            sync_bit u_read_pointer_sync (
                .clk(write_clk),
                .rst_n(write_rst_n),
                .data_in(read_gray[i]),
                .data_out(read_gray_sync[i])
            );

            sync_bit u_write_pointer_sync (
                .clk(read_clk),
                .rst_n(read_rst_n),
                .data_in(write_gray[i]),
                .data_out(write_gray_sync[i])
            );
        end
    endgenerate

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_gray_settled <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else begin
            read_gray_settled <= read_gray_sync;
        end
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_settled <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else begin
            write_gray_settled <= write_gray_sync;
        end
    end

endmodule
