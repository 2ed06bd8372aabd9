module sram_tb;

    localparam int CYCLES = 40000;
    localparam int LATENCY = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors [5];
    int   reads [5];

    always #0.357 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // single-port wrappers against a word-level reference
    for (genvar kind = 0; kind < 4; kind++) begin : g_single
        localparam int AW = kind == 0 ? 11 : 8;
        localparam int DW = kind == 0 ? 39 : kind == 1 ? 32 : kind == 2 ? 128 : 64;

        logic          req = 1'b0;
        logic          we = 1'b0;
        logic [AW-1:0] addr = '0;
        logic [DW-1:0] wdata = '0;
        logic [DW-1:0] rdata;
        logic          rvalid;

        logic [DW-1:0] shadow [1 << AW];
        logic          known [1 << AW];
        logic [AW-1:0] pool [8];
        logic [DW-1:0] expect_data [LATENCY + 1];
        logic          expect_known [LATENCY + 1];
        logic          expect_access [LATENCY + 1];
        logic          expect_read [LATENCY + 1];
        logic [DW-1:0] previous_rdata;
        logic          previous_known = 1'b0;

        if (kind == 0) begin : g_dut
            bse_sram_2048x39 dut (.clk, .rst_n, .req, .we, .addr, .wdata, .rdata, .rvalid);
        end else if (kind == 1) begin : g_dut
            bse_sram_256x32 dut (.clk, .rst_n, .req, .we, .addr, .wdata, .rdata, .rvalid);
        end else if (kind == 2) begin : g_dut
            bse_sram_256x128 dut (.clk, .rst_n, .req, .we, .addr, .wdata, .rdata, .rvalid);
        end else begin : g_dut
            bse_sram_256x64 dut (.clk, .rst_n, .req, .we, .addr, .wdata, .rdata, .rvalid);
        end

        function automatic logic [DW-1:0] random_word();
            logic [DW-1:0] word = '0;
            for (int part = 0; part < DW; part += 32) begin
                word = (word << 32) | DW'($urandom);
            end
            return word;
        endfunction

        initial begin
            for (int i = 0; i < (1 << AW); i++) begin
                known[i] = 1'b0;
            end
            for (int i = 0; i < 8; i++) begin
                pool[i] = AW'($urandom);
            end
            for (int i = 0; i <= LATENCY; i++) begin
                expect_access[i] = 1'b0;
                expect_read[i] = 1'b0;
            end
        end

        // stimulus on the falling edge, mostly within a small pool to collide
        always @(negedge clk) begin
            if (rst_n && cycle < CYCLES) begin
                req = $urandom_range(3) != 0;
                we = $urandom_range(1) == 1;
                addr = $urandom_range(3) == 0 ? AW'($urandom) : pool[$urandom_range(7)];
                wdata = random_word();
            end else begin
                req = 1'b0;
            end
        end

        // a request at cycle t shows its old word at t + 3, and rdata holds without a request
        always @(posedge clk) begin
            int slot;
            int due;
            slot = cycle % (LATENCY + 1);
            due = (cycle + LATENCY) % (LATENCY + 1);
            if (rst_n) begin
                if (rvalid !== expect_read[slot]) begin
                    if (errors[kind] < 10) begin
                        $display("sram_tb: kind %0d cycle %0d rvalid %b, expected %b", kind, cycle, rvalid,
                                 expect_read[slot]);
                    end
                    errors[kind]++;
                end
                if (expect_access[slot]) begin
                    if (expect_known[slot] && rdata !== expect_data[slot]) begin
                        if (errors[kind] < 10) begin
                            $display("sram_tb: kind %0d cycle %0d rdata %h, expected %h", kind, cycle, rdata,
                                     expect_data[slot]);
                        end
                        errors[kind]++;
                    end
                    previous_known = expect_known[slot];
                end else if (previous_known && rdata !== previous_rdata) begin
                    if (errors[kind] < 10) begin
                        $display("sram_tb: kind %0d cycle %0d rdata %h did not hold %h", kind, cycle, rdata,
                                 previous_rdata);
                    end
                    errors[kind]++;
                end
                previous_rdata = rdata;
                reads[kind] += int'(expect_read[slot]);

                expect_access[due] = req;
                expect_read[due] = req && !we;
                expect_data[due] = shadow[addr];
                expect_known[due] = known[addr];
                if (req && we) begin
                    shadow[addr] = wdata;
                    known[addr] = 1'b1;
                end
            end
        end
    end

    // two-port wrapper against a bit-level reference
    logic        rd_req = 1'b0;
    logic [6:0]  rd_addr = '0;
    logic [63:0] rd_data;
    logic        rd_valid;
    logic        wr_req = 1'b0;
    logic [6:0]  wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic [63:0] wr_mask = '0;

    logic [63:0] file_shadow [128];
    logic [63:0] file_known [128];
    logic [6:0]  file_pool [6];
    logic [63:0] file_expect_data [LATENCY + 1];
    logic [63:0] file_expect_known [LATENCY + 1];
    logic        file_expect_read [LATENCY + 1];
    logic [63:0] file_previous;
    logic [63:0] file_previous_known = '0;

    bse_sram_128x64 u_file (
        .clk      (clk),
        .rst_n    (rst_n),
        .rd_req   (rd_req),
        .rd_addr  (rd_addr),
        .rd_data  (rd_data),
        .rd_valid (rd_valid),
        .wr_req   (wr_req),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_mask  (wr_mask)
    );

    initial begin
        for (int i = 0; i < 128; i++) begin
            file_known[i] = '0;
        end
        for (int i = 0; i < 6; i++) begin
            file_pool[i] = 7'($urandom);
        end
        for (int i = 0; i <= LATENCY; i++) begin
            file_expect_read[i] = 1'b0;
        end
    end

    always @(negedge clk) begin
        if (rst_n && cycle < CYCLES) begin
            rd_req = $urandom_range(2) != 0;
            wr_req = $urandom_range(2) != 0;
            rd_addr = $urandom_range(3) == 0 ? 7'($urandom) : file_pool[$urandom_range(5)];
            wr_addr = $urandom_range(2) == 0 ? rd_addr : file_pool[$urandom_range(5)];
            wr_data = {$urandom, $urandom};
            case ($urandom_range(3))
                0: wr_mask = '1;
                1: wr_mask = {$urandom, $urandom};
                2: wr_mask = 64'hffff << (16 * $urandom_range(3));
                default: wr_mask = '0;
            endcase
        end else begin
            rd_req = 1'b0;
            wr_req = 1'b0;
        end
    end

    // the read sees the word before a write in the same cycle, and rd_data holds without a read
    always @(posedge clk) begin
        int slot;
        int due;
        slot = cycle % (LATENCY + 1);
        due = (cycle + LATENCY) % (LATENCY + 1);
        if (rst_n) begin
            if (rd_valid !== file_expect_read[slot]) begin
                if (errors[4] < 10) begin
                    $display("sram_tb: two-port cycle %0d rd_valid %b, expected %b", cycle, rd_valid,
                             file_expect_read[slot]);
                end
                errors[4]++;
            end
            if (file_expect_read[slot]) begin
                if ((rd_data & file_expect_known[slot]) !== (file_expect_data[slot] & file_expect_known[slot])) begin
                    if (errors[4] < 10) begin
                        $display("sram_tb: two-port cycle %0d rd_data %h, expected %h known %h", cycle, rd_data,
                                 file_expect_data[slot], file_expect_known[slot]);
                    end
                    errors[4]++;
                end
                file_previous_known = file_expect_known[slot];
                reads[4]++;
            end else if ((rd_data & file_previous_known) !== (file_previous & file_previous_known)) begin
                if (errors[4] < 10) begin
                    $display("sram_tb: two-port cycle %0d rd_data %h did not hold %h", cycle, rd_data, file_previous);
                end
                errors[4]++;
            end
            file_previous = rd_data;

            file_expect_read[due] = rd_req;
            file_expect_data[due] = file_shadow[rd_addr];
            file_expect_known[due] = file_known[rd_addr];
            if (wr_req) begin
                file_shadow[wr_addr] = (file_shadow[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
                file_known[wr_addr] = file_known[wr_addr] | wr_mask;
            end
        end
    end

    initial begin
        for (int i = 0; i < 5; i++) begin
            errors[i] = 0;
            reads[i] = 0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (cycle == CYCLES + 2 * LATENCY);
        @(negedge clk);
        for (int i = 0; i < 5; i++) begin
            $display("sram_tb: memory %0d, %0d reads checked, %0d errors", i, reads[i], errors[i]);
        end
        if (errors.sum() != 0) begin
            $fatal(1, "sram_tb: FAIL");
        end
        $display("sram_tb: PASS");
        $finish;
    end

endmodule
