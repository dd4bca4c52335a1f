// Four-state reset check of a flambeau_core gate netlist.
`timescale 1ns / 1ps

module reset_sim_tb;

    parameter real RESET_NS = 400.0;
    parameter real CHECK_NS = 30000.0;
    parameter real SAMPLE_NS = 0.5;

    reg         core_clk = 1'b0;
    reg         pix_in_clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         ring_load = 1'b0;

    wire        pix_out_clk;
    wire [11:0] pix_out_data;
    wire        pix_out_fv;
    wire        pix_out_lv;
    wire        ring_out;
    wire        irq;
    wire        status;

    // CLOCKS
    always #4.717 core_clk = ~core_clk;
    always #10.101 pix_in_clk = ~pix_in_clk;
    always #50.0 ring_clk = ~ring_clk;

    flambeau_core dut (
        .pix_in_clk(pix_in_clk),
        .pix_in_data(12'd0),
        .pix_in_fv(1'b0),
        .pix_in_lv(1'b0),
        .pix_out_clk(pix_out_clk),
        .pix_out_data(pix_out_data),
        .pix_out_fv(pix_out_fv),
        .pix_out_lv(pix_out_lv),
        .core_clk(core_clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_in(1'b0),
        .ring_load(ring_load),
        .ring_out(ring_out),
        .irq(irq),
        .status(status),
        .scan_mode(1'b0),
        .scan_en(1'b0)
    );

    // UNKNOWN COUNTS
    localparam OUTPUTS = 7;

    wire [OUTPUTS-1:0] unknown = {
        ^pix_out_data === 1'bx,
        ring_out !== 1'b0 && ring_out !== 1'b1,
        status !== 1'b0 && status !== 1'b1,
        irq !== 1'b0 && irq !== 1'b1,
        pix_out_clk !== 1'b0 && pix_out_clk !== 1'b1,
        pix_out_lv !== 1'b0 && pix_out_lv !== 1'b1,
        pix_out_fv !== 1'b0 && pix_out_fv !== 1'b1
    };

    reg [8*12-1:0] names [0:OUTPUTS-1];
    integer        unknown_samples [0:OUTPUTS-1];
    real           first_unknown [0:OUTPUTS-1];
    real           release_time;
    integer        samples;
    integer        failures;
    integer        i;

    initial begin
        names[0] = "pix_out_fv";
        names[1] = "pix_out_lv";
        names[2] = "pix_out_clk";
        names[3] = "irq";
        names[4] = "status";
        names[5] = "ring_out";
        names[6] = "pix_out_data";
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            unknown_samples[i] = 0;
            first_unknown[i] = 0.0;
        end
    end

    // RESET
    // Every register and memory starts unknown with the clocks running, and
    // rst_n falls between clock edges so no domain sees it on an edge.
    initial begin
        #203.3;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        release_time = $realtime;
    end

    // RING LOAD
    // The first ring_load is taken on the fourth rising ring_clk edge after
    // release, the earliest that the specification allows.
    initial begin
        @(posedge rst_n);
        repeat (3) @(posedge ring_clk);
        #10.0;
        ring_load = 1'b1;
        @(posedge ring_clk);
        #10.0;
        ring_load = 1'b0;
    end

    // SAMPLING
    initial begin
        @(posedge rst_n);
        samples = 0;
        while ($realtime < release_time + CHECK_NS) begin
            #(SAMPLE_NS);
            samples = samples + 1;
            for (i = 0; i < OUTPUTS; i = i + 1) begin
                if (unknown[i]) begin
                    if (unknown_samples[i] == 0) begin
                        first_unknown[i] = $realtime - release_time;
                    end
                    unknown_samples[i] = unknown_samples[i] + 1;
                end
            end
        end

        failures = 0;
        $display("Reset %0.1f ns, %0d samples over %0.1f ns after release", RESET_NS, samples, CHECK_NS);
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            if (unknown_samples[i] == 0) begin
                $display("PASS %0s: known in all %0d samples", names[i], samples);
            end else begin
                // pix_out_data is reported, and only the control outputs decide
                if (i < OUTPUTS - 1) begin
                    failures = failures + 1;
                end
                $display("%0s %0s: unknown in %0d of %0d samples, first %0.1f ns after release",
                    i < OUTPUTS - 1 ? "FAIL" : "NOTE", names[i], unknown_samples[i], samples,
                    first_unknown[i]);
            end
        end
        $display("%0d checks failed", failures);
        $finish;
    end

endmodule
