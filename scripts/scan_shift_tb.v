// Scan shift through every chain of the partition netlist.
`timescale 1ns/10ps
module scan_shift_tb;

    localparam CHAINS = 12;
    localparam PATTERN_BITS = 640;
    localparam MAX_CYCLES = 2048;
    localparam real TEST_PERIOD = 40.0;
    localparam real INPUT_DELAY = 5.0;
    localparam real OUTPUT_STROBE = 35.0;

    reg               core_clk;
    reg               pix_in_clk;
    reg               ring_clk;
    reg  [11:0]       pix_in_data;
    wire [11:0]       pix_out_data;
    wire              pix_out_clk;
    wire              pix_out_fv;
    wire              pix_out_lv;
    wire              ring_out;
    wire              irq;
    wire              status;

    reg  [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg  [CHAINS-1:0] seen [0:MAX_CYCLES-1];
    reg  [31:0]       state [0:CHAINS-1];
    integer           latency [0:CHAINS-1];
    reg  [8*32-1:0]   key;
    integer           seed;
    integer           value;
    integer           cycles;
    integer           longest;
    integer           chain;
    integer           cycle;
    integer           shift;
    integer           wrong;
    integer           unknown;
    integer           measured;
    integer           failures;
    reg               found;

    flambeau_core dut (
        .pix_in_clk(pix_in_clk),
        .pix_in_data(pix_in_data),
        .pix_in_fv(1'b0),
        .pix_in_lv(1'b0),
        .pix_out_clk(pix_out_clk),
        .pix_out_data(pix_out_data),
        .pix_out_fv(pix_out_fv),
        .pix_out_lv(pix_out_lv),
        .core_clk(core_clk),
        .rst_n(1'b1),
        .ring_clk(ring_clk),
        .ring_in(1'b0),
        .ring_load(1'b0),
        .ring_out(ring_out),
        .irq(irq),
        .status(status),
        .scan_mode(1'b1),
        .scan_en(1'b1)
    );

    // CLOCKS

    // The pixel and ring clocks keep running, so a clock multiplexer that does
    // not select core_clk in test mode breaks the chains behind it.
    initial begin
        core_clk = 1'b0;
        forever #(TEST_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        pix_in_clk = 1'b0;
        forever #10.101 pix_in_clk = ~pix_in_clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #50.0 ring_clk = ~ring_clk;
    end

    // SHIFT

    initial begin
        failures = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "latency%0d=%%d", chain);
            if (!$value$plusargs(key, value)) begin
                $display("SCAN SHIFT FAIL: no +latency%0d", chain);
                $finish;
            end
            latency[chain] = value;
            if (latency[chain] > longest) begin
                longest = latency[chain];
            end
            state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
        end
        cycles = longest + PATTERN_BITS + 1;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: a latency of %0d cycles exceeds the bench", longest);
            $finish;
        end

        pix_in_data = 12'd0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge core_clk);
            #(INPUT_DELAY);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                pix_in_data[chain] = state[chain][0];
            end
            sent[cycle] = pix_in_data;
            #(OUTPUT_STROBE - INPUT_DELAY);
            seen[cycle] = pix_out_data;
        end

        // CHECK

        // Bit c, applied in cycle c, must be at the output in cycle c + latency
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            wrong = 0;
            unknown = 0;
            for (cycle = 0; cycle < PATTERN_BITS; cycle = cycle + 1) begin
                if (seen[cycle + latency[chain]][chain] === 1'bx || seen[cycle + latency[chain]][chain] === 1'bz) begin
                    unknown = unknown + 1;
                end else if (seen[cycle + latency[chain]][chain] !== sent[cycle][chain]) begin
                    wrong = wrong + 1;
                end
            end
            if (wrong == 0 && unknown == 0) begin
                $display("CHAIN %0d PASS: %0d bits after %0d cycles", chain, PATTERN_BITS, latency[chain]);
            end else begin
                failures = failures + 1;
                measured = -1;
                for (shift = 0; shift + PATTERN_BITS / 2 < cycles; shift = shift + 1) begin
                    found = 1'b1;
                    for (cycle = 0; cycle < PATTERN_BITS / 2; cycle = cycle + 1) begin
                        if (seen[cycle + shift][chain] !== sent[cycle][chain]) begin
                            found = 1'b0;
                        end
                    end
                    if (found && measured < 0) begin
                        measured = shift;
                    end
                end
                if (measured < 0) begin
                    $display("CHAIN %0d FAIL: after %0d cycles %0d of %0d bits wrong and %0d unknown; the pattern appears at no latency",
                             chain, latency[chain], wrong, PATTERN_BITS, unknown);
                end else begin
                    $display("CHAIN %0d FAIL: after %0d cycles %0d of %0d bits wrong and %0d unknown; the pattern appears after %0d cycles",
                             chain, latency[chain], wrong, PATTERN_BITS, unknown, measured);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
