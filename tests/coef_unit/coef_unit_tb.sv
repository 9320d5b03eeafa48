// ============================================================================
// coef_unit_tb.sv
// Coefficient generator against the reference sweep
// ============================================================================

`timescale 1ns/10ps

module coef_unit_tb;

    // Issue to broadcast, in cycles
    localparam int LATENCY = 10;

    // Frames are spaced as the scheduler drains them, so a change of gain
    // never reaches taps of the previous frame still in the pipeline.
    localparam int FRAME_GAP = 16;

    localparam int MAX_TAPS = 512;

    logic clk = 1'b0;
    logic rst_n;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Generator
    // ------------------------------------------------------------------------

    logic [18:0]        start;
    logic [18:0]        step;
    logic [16:0]        gain;
    logic               tap_valid;
    logic               tap_first;
    logic               bank_rd;
    logic [1:0]         bank_sel;
    logic [8:0]         bank_addr;
    logic [4*37-1:0]    bank_words;
    logic signed [17:0] coef;

    coef_generator u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .start      (start),
        .step       (step),
        .gain       (gain),
        .tap_valid  (tap_valid),
        .tap_first  (tap_first),
        .coef_valid (1'b1),
        .mute_off   (1'b0),
        .bank_rd    (bank_rd),
        .bank_sel   (bank_sel),
        .bank_addr  (bank_addr),
        .bank_words (bank_words),
        .coef       (coef)
    );

    // ------------------------------------------------------------------------
    // Coefficient banks
    // ------------------------------------------------------------------------

    logic signed [17:0] prototype [2048];
    logic [36:0]        bank_memory [4][512];

    // Input register, macro access and read-data register, as in the banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic        read_q;
        logic [8:0]  addr_q;
        logic [36:0] access_q;
        logic [36:0] data_q;

        always_ff @(posedge clk) begin
            read_q <= bank_rd && (bank_sel == 2'(b));
            addr_q <= bank_addr;
            if (read_q) begin
                access_q <= bank_memory[b][addr_q];
            end
            data_q <= access_q;
        end

        assign bank_words[37*b +: 37] = data_q;
    end

    task automatic load_prototype(input string path);
        logic signed [18:0] difference;

        $readmemh(path, prototype);
        for (int j = 0; j < 2048; j++) begin
            if ($isunknown(prototype[j])) begin
                $fatal(1, "coef_unit: cannot run, %s has no point %0d", path, j);
            end
        end

        for (int j = 0; j < 2048; j++) begin
            difference = (j == 2047) ? 19'sd0 : 19'(prototype[j+1]) - 19'(prototype[j]);
            bank_memory[j >> 9][j & 511] = {difference, prototype[j]};
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected broadcast
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        valid;
        logic [31:0] ratio;
        logic [12:0] phase;
        logic [9:0]  tap;
        logic [17:0] coef;
    } expect_t;

    expect_t issue;
    expect_t pending [LATENCY];
    int      compared = 0;

    always_ff @(posedge clk) begin
        pending[0] <= issue;
        for (int n = 1; n < LATENCY; n++) begin
            pending[n] <= pending[n-1];
        end

        if (pending[LATENCY-1].valid) begin
            if (coef !== pending[LATENCY-1].coef) begin
                $display("coef_unit: FAIL at ratio %08h, phi13 %04h, tap %0d: broadcast %05h, expected %05h",
                         pending[LATENCY-1].ratio, pending[LATENCY-1].phase, pending[LATENCY-1].tap,
                         18'(coef), pending[LATENCY-1].coef);
                $display("coef_unit: FAIL, %0d coefficients matched before the mismatch", compared);
                $error("coefficient mismatch");
                $finish;
            end
            compared <= compared + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    string sweep_path;
    string prototype_path;
    int    sweep_file;
    string line;
    int    expected_total = 0;
    int    frames = 0;

    logic [31:0]               ratio;
    logic [9:0]                taps;
    logic [12:0]               phase;
    logic [18:0]               position;
    logic [MAX_TAPS*20-1:0]    row;

    task automatic run_frame();
        for (int k = 0; k < int'(taps); k++) begin
            @(posedge clk);
            tap_valid  <= 1'b1;
            tap_first  <= (k == 0);
            issue      <= '{valid: 1'b1, ratio: ratio, phase: phase, tap: 10'(k),
                           coef: row[20*(int'(taps)-1-k) +: 18]};
            if (k == 0) begin
                start <= position;
            end
        end

        @(posedge clk);
        tap_valid <= 1'b0;
        tap_first <= 1'b0;
        issue     <= '0;
        repeat (FRAME_GAP - 1) @(posedge clk);
    endtask

    initial begin
        rst_n     = 1'b0;
        tap_valid = 1'b0;
        tap_first = 1'b0;
        start     = '0;
        step      = 19'h40000;
        gain      = 17'h10000;
        issue     = '0;
        taps      = '0;

        if (!$value$plusargs("sweep=%s", sweep_path) ||
            !$value$plusargs("prototype=%s", prototype_path)) begin
            $fatal(1, "coef_unit: cannot run, give +sweep=FILE and +prototype=FILE");
        end

        load_prototype(prototype_path);

        sweep_file = $fopen(sweep_path, "r");
        if (sweep_file == 0) begin
            $fatal(1, "coef_unit: cannot run, %s does not open", sweep_path);
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        while ($fgets(line, sweep_file) > 0) begin
            logic [18:0] frame_step;
            logic [16:0] frame_gain;

            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end

            if (line.substr(0, 4) == "ratio") begin
                if ($sscanf(line, "ratio %h taps %h step %h gain %h", ratio, taps, frame_step,
                            frame_gain) != 4 || taps > MAX_TAPS) begin
                    $fatal(1, "coef_unit: cannot run, bad line in %s: %s", sweep_path, line);
                end
                @(posedge clk);
                step <= frame_step;
                gain <= frame_gain;
                repeat (2) @(posedge clk);
                continue;
            end

            if (taps == 0 || $sscanf(line, "%h %h %h", phase, position, row) != 3) begin
                $fatal(1, "coef_unit: cannot run, bad line in %s: %s", sweep_path, line);
            end

            run_frame();
            expected_total += int'(taps);
            frames++;
        end
        $fclose(sweep_file);

        repeat (LATENCY + 2) @(posedge clk);

        if (frames == 0 || compared != expected_total) begin
            $display("coef_unit: FAIL, %0d of %0d coefficients compared in %0d frames",
                     compared, expected_total, frames);
            $error("coefficients missing");
            $finish;
        end

        $display("coef_unit: PASS, %0d coefficients compared in %0d frames", compared, frames);
        $finish;
    end

endmodule
