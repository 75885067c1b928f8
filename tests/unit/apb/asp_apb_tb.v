`timescale 1ns/1ps
// Unit testbench of asp_apb and asp_regs
module asp_apb_tb;

    parameter GROUP_SIZE = 8;

    localparam integer TIMEOUT = 30;
    localparam integer PRST_CYCLES = 4;
    localparam integer CORE_RST_CYCLES = 40;
    localparam integer CORE_RST_SHORT = 16;

    localparam [11:0] ID           = 12'h000;
    localparam [11:0] CTRL         = 12'h004;
    localparam [11:0] STATUS       = 12'h008;
    localparam [11:0] RING_BASE_LO = 12'h00C;
    localparam [11:0] RING_BASE_HI = 12'h010;
    localparam [11:0] RING_PAGES   = 12'h014;
    localparam [11:0] AXI_ID       = 12'h018;
    localparam [11:0] IRQ_STATUS   = 12'h01C;
    localparam [11:0] IRQ_ENABLE   = 12'h020;
    localparam [11:0] ERR_ADDR_LO  = 12'h024;
    localparam [11:0] ERR_ADDR_HI  = 12'h028;
    localparam [11:0] ERR_TAG      = 12'h02C;
    localparam [11:0] RING_HEAD    = 12'h030;
    localparam [11:0] RING_TAIL    = 12'h034;
    localparam [11:0] PARAMS       = 12'h038;

    // Clocks. clk runs 0.2% fast, so its phase against pclk drifts by
    // 20 ps every pclk cycle and successive trials meet different phases.
    reg pclk = 1'b0;
    reg clk = 1'b0;
    integer phase_ps;

    always #5.0 pclk = ~pclk;

    initial begin
        if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ps = 370;
        end
        #(phase_ps / 1000.0);
        forever #0.499 clk = ~clk;
    end

    // device under test
    reg         prst = 1'b1;
    reg         core_rst = 1'b1;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'h0;
    reg  [31:0] pwdata = 32'h0;
    reg  [3:0]  pstrb = 4'h0;
    reg         st_drained = 1'b1;
    reg         st_stalled = 1'b0;
    reg  [22:0] st_head = 23'h0;
    reg  [22:0] st_tail = 23'h0;
    reg         ev_b_error = 1'b0;
    reg  [39:0] ev_b_error_addr = 40'h0;
    reg  [7:0]  ev_b_error_tag = 8'h0;
    reg         ev_r_error = 1'b0;
    reg         ev_free_drop = 1'b0;
    reg  [7:0]  ev_free_drop_tag = 8'h0;

    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        apb_irq;
    wire        cfg_enable;
    wire        cfg_restart;
    wire [39:12] cfg_ring_base;
    wire [15:0] cfg_ring_pages;
    wire [3:0]  cfg_awid;
    wire [3:0]  cfg_arid;

    asp_apb #(
        .GROUP_SIZE (GROUP_SIZE)
    ) dut (
        .pclk             (pclk),
        .prst             (prst),
        .scan_en          (1'b0),
        .apb_psel         (psel),
        .apb_penable      (penable),
        .apb_pwrite       (pwrite),
        .apb_paddr        (paddr),
        .apb_pwdata       (pwdata),
        .apb_pstrb        (pstrb),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .clk              (clk),
        .core_rst         (core_rst),
        .cfg_enable       (cfg_enable),
        .cfg_restart      (cfg_restart),
        .cfg_ring_base    (cfg_ring_base),
        .cfg_ring_pages   (cfg_ring_pages),
        .cfg_awid         (cfg_awid),
        .cfg_arid         (cfg_arid),
        .st_drained       (st_drained),
        .st_stalled       (st_stalled),
        .st_head          (st_head),
        .st_tail          (st_tail),
        .ev_b_error       (ev_b_error),
        .ev_b_error_addr  (ev_b_error_addr),
        .ev_b_error_tag   (ev_b_error_tag),
        .ev_r_error       (ev_r_error),
        .ev_free_drop     (ev_free_drop),
        .ev_free_drop_tag (ev_free_drop_tag)
    );

    // results
    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer errors_at_start;
    string test_name;

    task begin_test(input string name);
        begin
            test_name = name;
            errors_at_start = errors;
        end
    endtask

    task end_test;
        begin
            if (errors == errors_at_start) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", test_name);
            end
        end
    endtask

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors < 50) begin
                $display("ERROR %0.1f ns %0s: %0s", $realtime, test_name, message);
            end
        end
    endtask

    // register table
    reg [11:0] table_addr [0:31];
    reg [31:0] table_reset [0:31];
    reg [31:0] table_mask [0:31];
    reg [8*4-1:0] table_access [0:31];
    integer table_size = 0;
    reg [31:0] id_value;
    reg [31:0] params_value;
    reg [15:0] min_pages;

    task load_table;
        reg [8*1024-1:0] path;
        reg [8*200-1:0] line;
        reg [8*16-1:0] access;
        reg [8*16-1:0] name;
        reg [8*16-1:0] group;
        reg [11:0] address;
        reg [31:0] reset_value;
        reg [31:0] mask;
        integer fd;
        integer count;
        integer group_size;
        begin
            if (!$value$plusargs("cases=%s", path)) begin
                path = "tests/cases/apb/registers.txt";
            end
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("ERROR cannot open %0s", path);
                $finish;
            end
            while (!$feof(fd)) begin
                line = 0;
                count = $fgets(line, fd);
                count = $sscanf(line, "%h %s %h %h %s %s", address, access, reset_value, mask, name, group);
                if (count == 6) begin
                    group_size = GROUP_SIZE;
                    if (group != "-") begin
                        count = $sscanf(group, "%d", group_size);
                    end
                    if (group_size == GROUP_SIZE) begin
                        table_addr[table_size] = address;
                        table_access[table_size] = access[31:0];
                        table_reset[table_size] = reset_value;
                        table_mask[table_size] = mask;
                        table_size = table_size + 1;
                        if (address == ID) begin
                            id_value = reset_value;
                        end
                        if (address == PARAMS) begin
                            params_value = reset_value;
                        end
                    end
                end
            end
            $fclose(fd);
            min_pages = params_value[31:16];
        end
    endtask

    // reference model of the register file
    reg         m_enable;
    reg [39:12] m_base;
    reg [15:0]  m_pages;
    reg [3:0]   m_awid;
    reg [3:0]   m_arid;
    reg [2:0]   m_irq_status;
    reg [2:0]   m_irq_enable;
    reg [39:0]  m_err_addr;
    reg [7:0]   m_err_tag;
    reg [7:0]   m_free_tag;
    integer     m_restarts = 0;
    integer     restarts = 0;

    task model_reset;
        begin
            m_enable = 1'b0;
            m_base = 28'h0;
            m_pages = 16'h0;
            m_awid = 4'h0;
            m_arid = 4'h1;
            m_irq_status = 3'b000;
            m_irq_enable = 3'b000;
            m_err_addr = 40'h0;
            m_err_tag = 8'h0;
            m_free_tag = 8'h0;
        end
    endtask

    function [31:0] model_read(input [11:0] address);
        begin
            case ({address[11:2], 2'b00})
                ID:           model_read = id_value;
                CTRL:         model_read = {31'h0, m_enable};
                STATUS:       model_read = {29'h0, st_stalled, st_drained, m_enable};
                RING_BASE_LO: model_read = {m_base[31:12], 12'h0};
                RING_BASE_HI: model_read = {24'h0, m_base[39:32]};
                RING_PAGES:   model_read = {16'h0, m_pages};
                AXI_ID:       model_read = {24'h0, m_arid, m_awid};
                IRQ_STATUS:   model_read = {29'h0, m_irq_status};
                IRQ_ENABLE:   model_read = {29'h0, m_irq_enable};
                ERR_ADDR_LO:  model_read = m_err_addr[31:0];
                ERR_ADDR_HI:  model_read = {24'h0, m_err_addr[39:32]};
                ERR_TAG:      model_read = {16'h0, m_free_tag, m_err_tag};
                RING_HEAD:    model_read = {9'h0, st_head};
                RING_TAIL:    model_read = {9'h0, st_tail};
                PARAMS:       model_read = params_value;
                default:      model_read = 32'h0;
            endcase
        end
    endfunction

    function [31:0] merge(input [31:0] old_value, input [31:0] new_value, input [3:0] strb);
        reg [31:0] mask;
        begin
            mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
            merge = (old_value & ~mask) | (new_value & mask);
        end
    endfunction

    function model_write_error(input [11:0] address, input [31:0] data, input [3:0] strb);
        reg enable_next;
        begin
            enable_next = strb[0] ? data[0] : m_enable;
            case ({address[11:2], 2'b00})
                RING_BASE_LO, RING_BASE_HI, RING_PAGES:
                    model_write_error = m_enable | ~st_drained;
                CTRL:
                    model_write_error = ~m_enable & enable_next & (m_pages < min_pages);
                default:
                    model_write_error = 1'b0;
            endcase
        end
    endfunction

    task model_write(input [11:0] address, input [31:0] data, input [3:0] strb);
        reg [31:0] value;
        begin
            case ({address[11:2], 2'b00})
                CTRL: begin
                    value = merge({31'h0, m_enable}, data, strb);
                    if (~m_enable & value[0] & st_drained) begin
                        m_restarts = m_restarts + 1;
                    end
                    m_enable = value[0];
                end
                RING_BASE_LO: begin
                    value = merge({m_base[31:12], 12'h0}, data, strb);
                    m_base[31:12] = value[31:12];
                end
                RING_BASE_HI: begin
                    value = merge({24'h0, m_base[39:32]}, data, strb);
                    m_base[39:32] = value[7:0];
                end
                RING_PAGES: begin
                    value = merge({16'h0, m_pages}, data, strb);
                    m_pages = value[15:0];
                end
                AXI_ID: begin
                    value = merge({24'h0, m_arid, m_awid}, data, strb);
                    {m_arid, m_awid} = value[7:0];
                end
                IRQ_STATUS: begin
                    value = merge(32'h0, data, strb);
                    m_irq_status = m_irq_status & ~value[2:0];
                end
                IRQ_ENABLE: begin
                    value = merge({29'h0, m_irq_enable}, data, strb);
                    m_irq_enable = value[2:0];
                end
                default: begin
                end
            endcase
        end
    endtask

    // APB manager. It abandons an access when it sees prst, as a manager
    // on the same reset would.
    reg [31:0] apb_rdata;
    reg        apb_error;
    reg        apb_done;
    reg        apb_cut;
    integer    apb_cycles;
    realtime   apb_setup_time;
    realtime   apb_ready_time;

    // Accesses start 1 ns after a pclk edge: at once when called at that
    // point, 1 ns later when called on the edge, else after the next edge.
    task apb(input write, input [11:0] address, input [31:0] data, input [3:0] strb);
        integer phase;
        begin
            phase = ($realtime * 1000.0);
            phase = phase % 10000;
            if (phase == 5000) begin
                #1;
            end else if (phase != 6000) begin
                @(posedge pclk);
                #1;
            end
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            pstrb = write ? strb : 4'h0;
            apb_done = 1'b0;
            apb_cut = 1'b0;
            apb_error = 1'b0;
            apb_rdata = 32'h0;
            apb_cycles = 1;
            apb_setup_time = $realtime;
            @(posedge pclk);
            apb_cut = prst;
            #1;
            penable = 1'b1;
            while (!apb_done && !apb_cut && apb_cycles < TIMEOUT) begin
                @(posedge pclk);
                apb_cycles = apb_cycles + 1;
                if (prst) begin
                    apb_cut = 1'b1;
                end else if (apb_pready) begin
                    apb_done = 1'b1;
                    apb_rdata = apb_prdata;
                    apb_error = apb_pslverr;
                    apb_ready_time = $realtime;
                end
            end
            #1;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
            if (!apb_done && !apb_cut) begin
                fail($sformatf("access to 0x%03h never completed", address));
            end
        end
    endtask

    task read_check(input [11:0] address);
        reg [31:0] expected;
        begin
            apb(1'b0, address, 32'h0, 4'h0);
            expected = model_read(address);
            if (!apb_done || apb_error || apb_rdata !== expected) begin
                fail($sformatf("read 0x%03h: done %0d error %0d data %h, expected %h",
                               address, apb_done, apb_error, apb_rdata, expected));
            end
        end
    endtask

    task write_check(input [11:0] address, input [31:0] data, input [3:0] strb);
        reg expected_error;
        begin
            expected_error = model_write_error(address, data, strb);
            apb(1'b1, address, data, strb);
            if (!apb_done || apb_error !== expected_error) begin
                fail($sformatf("write 0x%03h = %h strobe %h: done %0d error %0d, expected error %0d",
                               address, data, strb, apb_done, apb_error, expected_error));
            end
            if (apb_done && !apb_error) begin
                model_write(address, data, strb);
            end
        end
    endtask

    task check_outputs;
        begin
            repeat (3) @(posedge clk);
            if ({cfg_enable, cfg_ring_base, cfg_ring_pages, cfg_arid, cfg_awid} !==
                {m_enable, m_base, m_pages, m_arid, m_awid}) begin
                fail($sformatf("configuration outputs %h %h %h %h%h, expected %h %h %h %h%h",
                               cfg_enable, cfg_ring_base, cfg_ring_pages, cfg_arid, cfg_awid,
                               m_enable, m_base, m_pages, m_arid, m_awid));
            end
            if (restarts != m_restarts) begin
                fail($sformatf("%0d restart pulses, expected %0d", restarts, m_restarts));
                restarts = m_restarts;
            end
            @(posedge pclk);
        end
    endtask

    task check_all;
        integer index;
        begin
            for (index = 0; index < table_size; index = index + 1) begin
                read_check(table_addr[index]);
            end
            read_check(12'h03C);
            read_check(12'hFFC);
            check_outputs;
        end
    endtask

    // core-side events, one clk cycle each
    task event_b_error(input [39:0] address, input [7:0] tag);
        begin
            @(posedge clk);
            ev_b_error <= 1'b1;
            ev_b_error_addr <= address;
            ev_b_error_tag <= tag;
            @(posedge clk);
            ev_b_error <= 1'b0;
            if (!m_irq_status[0]) begin
                m_err_addr = address;
                m_err_tag = tag;
            end
            m_irq_status[0] = 1'b1;
        end
    endtask

    task event_r_error;
        begin
            @(posedge clk);
            ev_r_error <= 1'b1;
            @(posedge clk);
            ev_r_error <= 1'b0;
            m_irq_status[1] = 1'b1;
        end
    endtask

    task event_free_drop(input [7:0] tag);
        begin
            @(posedge clk);
            ev_free_drop <= 1'b1;
            ev_free_drop_tag <= tag;
            @(posedge clk);
            ev_free_drop <= 1'b0;
            m_free_tag = tag;
            m_irq_status[2] = 1'b1;
        end
    endtask

    // monitors
    reg prst_seen = 1'b0;

    always @(posedge pclk) begin
        if (prst && prst_seen && apb_pready) begin
            fail("apb_pready high during prst");
        end
        if (prst && prst_seen && apb_irq) begin
            fail("apb_irq high during prst");
        end
        prst_seen <= prst;
    end

    always @(posedge clk) begin
        if (cfg_restart === 1'b1) begin
            restarts = restarts + 1;
        end
    end

    // Configuration watch. In mode 1 nothing may change, in mode 2 the
    // outputs may only move to the allowed value.
    wire [52:0] cfg_bus = {cfg_enable, cfg_ring_base, cfg_ring_pages, cfg_arid, cfg_awid};
    reg  [1:0]  watch_mode = 2'd0;
    reg  [52:0] watch_allowed;

    always @(cfg_bus) begin
        if (watch_mode == 2'd1) begin
            fail($sformatf("configuration changed to %h with no access", cfg_bus));
        end
        if (watch_mode == 2'd2 && cfg_bus !== watch_allowed) begin
            fail($sformatf("configuration changed to %h, only %h allowed", cfg_bus, watch_allowed));
        end
    end

    function [52:0] model_cfg(input dummy);
        begin
            model_cfg = {m_enable, m_base, m_pages, m_arid, m_awid};
        end
    endfunction

    // resets driven as the synchronized resets of their own domain
    task pulse_prst(input integer cycles);
        begin
            prst <= 1'b1;
            repeat (cycles) @(posedge pclk);
            prst <= 1'b0;
        end
    endtask

    realtime core_release_time = 0.0;
    integer  refused_after_core_reset = 0;

    realtime core_assert_time = 0.0;

    task pulse_core_rst(input integer cycles);
        begin
            core_rst <= 1'b1;
            core_assert_time = $realtime;
            repeat (cycles) @(posedge clk);
            core_rst <= 1'b0;
            core_release_time = $realtime;
        end
    endtask

    // Random start state: ring settings, IDs, interrupt state and enable.
    integer seed;

    task randomize_state;
        reg [31:0] value;
        begin
            if (m_enable) begin
                write_check(CTRL, 32'h0, 4'hF);
            end
            value = $random(seed);
            write_check(RING_BASE_LO, $random(seed), 4'hF);
            write_check(RING_PAGES, {16'h0, min_pages + value[3:0] - 16'd2}, 4'hF);
            write_check(AXI_ID, $random(seed), 4'hF);
            write_check(IRQ_ENABLE, $random(seed), 4'hF);
            if (value[4]) begin
                event_b_error({$random(seed), $random(seed)}, value[15:8]);
            end
            if (value[5]) begin
                event_free_drop(value[23:16]);
            end
            if (value[6]) begin
                write_check(CTRL, 32'h1, 4'hF);
            end
            repeat (value[10:8]) @(posedge pclk);
        end
    endtask

    // trials of one reset, or both, during an access to AXI_ID
    reg [7:0]  old_axi_id;
    reg [7:0]  new_axi_id;
    reg [52:0] old_cfg;

    task pick_new_axi_id;
        begin
            old_axi_id = {m_arid, m_awid};
            new_axi_id = $random(seed);
            if (new_axi_id == old_axi_id || new_axi_id == 8'h10) begin
                new_axi_id = ~old_axi_id ^ 8'h01;
            end
            if (new_axi_id == 8'h10) begin
                new_axi_id = 8'h5A;
            end
        end
    endtask

    // First accesses after a reset: read back, then a write that must land.
    // The pclk side learns the end of a core reset through a synchronizer,
    // so an access whose setup cycle began before the end may be refused.
    task access_after_reset;
        reg [31:0] value;
        begin
            apb(1'b0, AXI_ID, 32'h0, 4'h0);
            if (apb_done && apb_error && apb_rdata === 32'h0 && apb_setup_time - 1.0 <= core_release_time) begin
                refused_after_core_reset = refused_after_core_reset + 1;
                read_check(AXI_ID);
            end else if (!apb_done || apb_error || apb_rdata !== model_read(AXI_ID)) begin
                fail($sformatf("first read after reset: done %0d error %0d data %h, expected %h",
                               apb_done, apb_error, apb_rdata, model_read(AXI_ID)));
            end
            value = $random(seed);
            write_check(AXI_ID, value, 4'hF);
            check_all;
        end
    endtask

    task trial_prst(input integer delay, input write);
        reg cut_write_landed;
        begin
            begin_test($sformatf("prst at pclk %0d, %0s", delay, write ? "write" : "read"));
            randomize_state;
            pick_new_axi_id;
            old_cfg = model_cfg(0);
            watch_allowed = {old_cfg[52:8], new_axi_id};
            watch_mode = write ? 2'd2 : 2'd1;
            @(posedge pclk);
            fork
                apb(write, AXI_ID, {24'h0, new_axi_id}, 4'hF);
                begin
                    repeat (delay) @(posedge pclk);
                    pulse_prst(PRST_CYCLES);
                end
            join
            watch_mode = 2'd1;
            if (apb_done) begin
                if (apb_error) begin
                    fail("PSLVERR on an access that completed before prst");
                end else if (write) begin
                    model_write(AXI_ID, {24'h0, new_axi_id}, 4'hF);
                end else if (apb_rdata !== {24'h0, old_axi_id}) begin
                    fail($sformatf("read %h before prst, expected %h", apb_rdata, old_axi_id));
                end
            end else if (write) begin
                // A cut write either landed exactly as issued or not at all.
                cut_write_landed = {cfg_arid, cfg_awid} === new_axi_id;
                if (cut_write_landed) begin
                    model_write(AXI_ID, {24'h0, new_axi_id}, 4'hF);
                end else if ({cfg_arid, cfg_awid} !== old_axi_id) begin
                    fail($sformatf("AXI_ID %h%h after a cut write", cfg_arid, cfg_awid));
                end
            end
            read_check(AXI_ID);
            watch_mode = 2'd0;
            access_after_reset;
            end_test;
        end
    endtask

    // Time of the last write to AXI_ID served in the core, taken from the
    // register file, so a reset trial knows whether its write landed.
    realtime served_time = 0.0;

    always @(posedge clk) begin
        if (dut.u_regs.write === 1'b1 && dut.u_regs.select_axi_id === 1'b1) begin
            served_time = $realtime;
        end
    end

    realtime request_time = 0.0;

    always @(posedge dut.req) begin
        request_time = $realtime;
    end

    // Outcome of a write cut by a core reset. A write served before the
    // reset is wiped by it, one served after it must have answered OKAY.
    // Below the minimum reset length the pclk side may miss that the core
    // came back before the request rose, so only the final state is checked.
    task check_after_core_reset(input write, input realtime trial_start, input full_length);
        reg served_after;
        begin
            model_reset;
            served_after = served_time > core_release_time;
            if (!write && served_time > trial_start) begin
                fail("a read was served as a write");
            end
            if (served_after && request_time < core_assert_time) begin
                fail("a request raised before the core reset was served after it");
            end
            if (full_length && served_after && (!apb_done || apb_error)) begin
                fail("write landed after the core reset but was not answered OKAY");
            end
            if (write && apb_done && !apb_error && served_time <= trial_start) begin
                fail("write answered OKAY but never served");
            end
            if (apb_done && apb_error && apb_rdata !== 32'h0) begin
                fail($sformatf("PSLVERR with data %h", apb_rdata));
            end
            if (served_after) begin
                model_write(AXI_ID, {24'h0, new_axi_id}, 4'hF);
            end
            if (cfg_bus !== model_cfg(0)) begin
                fail($sformatf("configuration %h after core reset, expected %h", cfg_bus, model_cfg(0)));
            end
        end
    endtask

    task trial_core_rst(input integer delay, input write, input integer length);
        reg [31:0] old_read;
        realtime   trial_start;
        begin
            begin_test($sformatf("core_rst %0d at clk %0d, %0s", length, delay, write ? "write" : "read"));
            randomize_state;
            pick_new_axi_id;
            old_read = model_read(AXI_ID);
            @(posedge pclk);
            trial_start = $realtime;
            fork
                begin
                    repeat (5) @(posedge pclk);
                    apb(write, AXI_ID, {24'h0, new_axi_id}, 4'hF);
                end
                begin
                    repeat (delay) @(posedge clk);
                    pulse_core_rst(length);
                    watch_allowed = {1'b0, 28'h0, 16'h0, new_axi_id};
                    watch_mode = write ? 2'd2 : 2'd1;
                end
            join
            check_after_core_reset(write, trial_start, length >= CORE_RST_CYCLES);
            if (apb_done && !apb_error && !write && apb_rdata !== old_read && apb_rdata !== model_read(AXI_ID)) begin
                fail($sformatf("read %h around a core reset", apb_rdata));
            end
            watch_mode = 2'd0;
            access_after_reset;
            end_test;
        end
    endtask

    task trial_both(input integer delay, input integer skew, input write);
        realtime trial_start;
        begin
            begin_test($sformatf("both resets at pclk %0d, clk +%0d, %0s", delay, skew, write ? "write" : "read"));
            randomize_state;
            pick_new_axi_id;
            @(posedge pclk);
            trial_start = $realtime;
            fork
                apb(write, AXI_ID, {24'h0, new_axi_id}, 4'hF);
                begin
                    repeat (delay) @(posedge pclk);
                    pulse_prst(PRST_CYCLES);
                end
                begin
                    repeat (delay) @(posedge pclk);
                    repeat (skew) @(posedge clk);
                    pulse_core_rst(CORE_RST_CYCLES);
                end
            join
            check_after_core_reset(write, trial_start, 1'b1);
            access_after_reset;
            end_test;
        end
    endtask

    // first access in the first pclk cycle after a core reset with APB idle
    task trial_core_first(input integer delay);
        begin
            begin_test($sformatf("access right after core_rst, clk %0d", delay));
            randomize_state;
            @(posedge pclk);
            repeat (delay) @(posedge clk);
            pulse_core_rst(CORE_RST_CYCLES);
            model_reset;
            watch_mode = 2'd1;
            @(posedge pclk);
            read_check(AXI_ID);
            watch_mode = 2'd0;
            if (apb_setup_time <= core_release_time) begin
                fail("access started before the reset ended");
            end
            access_after_reset;
            end_test;
        end
    endtask

    // directed tests
    task test_reset_values;
        integer index;
        begin
            begin_test("reset values");
            for (index = 0; index < table_size; index = index + 1) begin
                apb(1'b0, table_addr[index], 32'h0, 4'h0);
                if (!apb_done || apb_error || apb_rdata !== table_reset[index]) begin
                    fail($sformatf("0x%03h reads %h error %0d, reset value %h",
                                   table_addr[index], apb_rdata, apb_error, table_reset[index]));
                end
                if (model_read(table_addr[index]) !== table_reset[index]) begin
                    fail($sformatf("model of 0x%03h disagrees with the table", table_addr[index]));
                end
            end
            if (cfg_bus !== {1'b0, 28'h0, 16'h0, 8'h10} || cfg_restart !== 1'b0 || apb_irq !== 1'b0 ||
                apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
                fail("outputs not at reset values");
            end
            end_test;
        end
    endtask

    task test_read_write;
        integer index;
        integer round;
        reg [31:0] value;
        reg [3:0]  strb;
        begin
            begin_test("read-write registers");
            for (index = 0; index < table_size; index = index + 1) begin
                if (table_access[index] == "RW" && table_addr[index] != CTRL) begin
                    write_check(table_addr[index], 32'hFFFF_FFFF, 4'hF);
                    read_check(table_addr[index]);
                    if (apb_rdata !== table_mask[index]) begin
                        fail($sformatf("0x%03h holds %h after all ones, mask %h",
                                       table_addr[index], apb_rdata, table_mask[index]));
                    end
                    check_outputs;
                    write_check(table_addr[index], 32'h0, 4'hF);
                    read_check(table_addr[index]);
                    check_outputs;
                end
            end
            for (round = 0; round < 40; round = round + 1) begin
                index = {$random(seed)} % table_size;
                value = $random(seed);
                strb = $random(seed);
                if (table_access[index] == "RW" && table_addr[index] != CTRL) begin
                    write_check(table_addr[index], value, strb);
                    read_check(table_addr[index]);
                end
            end
            check_all;
            end_test;
        end
    endtask

    task test_read_only;
        integer index;
        begin
            begin_test("read-only and unlisted addresses");
            write_check(RING_PAGES, 32'h1234, 4'hF);
            write_check(AXI_ID, 32'h3C, 4'hF);
            for (index = 0; index < table_size; index = index + 1) begin
                if (table_access[index] == "RO") begin
                    write_check(table_addr[index], $random(seed), 4'hF);
                end
            end
            write_check(12'h03C, 32'hFFFF_FFFF, 4'hF);
            write_check(12'h040, 32'hFFFF_FFFF, 4'hF);
            write_check(12'h7FC, 32'hFFFF_FFFF, 4'hF);
            write_check(12'hFFC, 32'hFFFF_FFFF, 4'hF);
            read_check(12'h03C);
            read_check(12'h800);
            // address bits 1:0 are ignored
            write_check(12'h016, 32'h0000_4321, 4'h3);
            read_check(12'h015);
            check_all;
            st_drained = 1'b0;
            st_stalled = 1'b1;
            st_head = 23'h5A_A5A5;
            st_tail = 23'h12_3456;
            read_check(STATUS);
            read_check(RING_HEAD);
            read_check(RING_TAIL);
            st_drained = 1'b1;
            st_stalled = 1'b0;
            st_head = 23'h7F_FFFF;
            st_tail = 23'h0;
            read_check(STATUS);
            read_check(RING_HEAD);
            read_check(RING_TAIL);
            end_test;
        end
    endtask

    task test_enable_rules;
        begin
            begin_test("ring rule and PSLVERR");
            write_check(RING_BASE_LO, 32'hABCD_E000, 4'hF);
            write_check(RING_BASE_HI, 32'h0000_0042, 4'hF);
            write_check(RING_PAGES, {16'h0, min_pages - 16'd1}, 4'hF);
            write_check(CTRL, 32'h1, 4'hF);
            write_check(CTRL, 32'h1, 4'h0);
            write_check(CTRL, 32'h0, 4'hF);
            write_check(RING_PAGES, 32'h0, 4'hF);
            write_check(CTRL, 32'h1, 4'h1);
            check_outputs;
            if (cfg_enable !== 1'b0 || restarts != 0) begin
                fail("enabled below the ring rule");
            end
            write_check(RING_PAGES, {16'h0, min_pages}, 4'hF);
            write_check(CTRL, 32'h1, 4'hF);
            check_outputs;
            if (cfg_enable !== 1'b1 || restarts != 1) begin
                fail("not enabled at the ring rule minimum");
            end
            read_check(STATUS);
            write_check(RING_BASE_LO, 32'h1111_1000, 4'hF);
            write_check(RING_BASE_HI, 32'h11, 4'hF);
            write_check(RING_PAGES, 32'hFFFF, 4'hF);
            write_check(CTRL, 32'h1, 4'hF);
            write_check(CTRL, 32'hFFFF_FFFF, 4'hE);
            check_outputs;
            write_check(CTRL, 32'h0, 4'hF);
            st_drained = 1'b0;
            write_check(RING_BASE_LO, 32'h2222_2000, 4'hF);
            write_check(RING_BASE_HI, 32'h22, 4'h1);
            write_check(RING_PAGES, 32'h0100, 4'h3);
            write_check(CTRL, 32'h1, 4'hF);
            check_outputs;
            if (cfg_enable !== 1'b1 || restarts != 1) begin
                fail("enable while not drained must not restart the ring");
            end
            write_check(CTRL, 32'h0, 4'hF);
            st_drained = 1'b1;
            write_check(RING_PAGES, 32'h0005, 4'hF);
            write_check(CTRL, 32'h0, 4'hF);
            write_check(CTRL, 32'h1, 4'hF);
            write_check(RING_PAGES, 32'hFFFF, 4'hF);
            write_check(CTRL, 32'h1, 4'hF);
            check_outputs;
            if (restarts != 2) begin
                fail("enable from drained must restart the ring once");
            end
            write_check(CTRL, 32'h0, 4'hF);
            check_all;
            end_test;
        end
    endtask

    task wait_irq(input expected);
        integer cycles;
        begin
            cycles = 0;
            while (apb_irq !== expected && cycles < 5) begin
                @(posedge pclk);
                cycles = cycles + 1;
            end
            if (apb_irq !== expected) begin
                fail($sformatf("apb_irq not %0d within 5 pclk cycles", expected));
            end
            repeat (5) @(posedge pclk);
            if (apb_irq !== expected) begin
                fail($sformatf("apb_irq left %0d", expected));
            end
        end
    endtask

    task test_interrupts;
        begin
            begin_test("IRQ_STATUS, error capture and apb_irq");
            write_check(IRQ_ENABLE, 32'h0, 4'hF);
            event_b_error(40'hAB_1234_5660, 8'h17);
            wait_irq(1'b0);
            check_all;
            event_b_error(40'h01_0000_0020, 8'h99);
            event_r_error;
            event_free_drop(8'h33);
            event_free_drop(8'h44);
            check_all;
            write_check(IRQ_ENABLE, 32'h2, 4'hF);
            wait_irq(1'b1);
            write_check(IRQ_STATUS, 32'h0, 4'hF);
            write_check(IRQ_STATUS, 32'h7, 4'h0);
            read_check(IRQ_STATUS);
            write_check(IRQ_STATUS, 32'h2, 4'h1);
            read_check(IRQ_STATUS);
            wait_irq(1'b0);
            write_check(IRQ_ENABLE, 32'h7, 4'hF);
            wait_irq(1'b1);
            write_check(IRQ_STATUS, 32'h5, 4'hF);
            wait_irq(1'b0);
            event_b_error(40'h7F_FFFF_FFE0, 8'hC3);
            wait_irq(1'b1);
            check_all;
            write_check(IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
            event_free_drop(8'h01);
            wait_irq(1'b1);
            write_check(IRQ_STATUS, 32'h4, 4'hF);
            wait_irq(1'b0);
            check_all;
            end_test;
        end
    endtask

    // An event in the cycle in which a W1C write of the same bit is served
    // must win, and a B error then records its address.
    task test_event_against_clear;
        integer bit_index;
        reg [31:0] clear;
        begin
            begin_test("event in the cycle of its W1C");
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
                if (bit_index == 0) begin
                    event_b_error(40'h00_0000_1000, 8'h01);
                end else if (bit_index == 1) begin
                    event_r_error;
                end else begin
                    event_free_drop(8'h02);
                end
                clear = 32'h1 << bit_index;
                fork
                    apb(1'b1, IRQ_STATUS, clear, 4'hF);
                    begin
                        wait (dut.u_regs.take === 1'b1);
                        ev_b_error = bit_index == 0;
                        ev_b_error_addr = 40'h55_6677_8800;
                        ev_b_error_tag = 8'hEE;
                        ev_r_error = bit_index == 1;
                        ev_free_drop = bit_index == 2;
                        ev_free_drop_tag = 8'hDD;
                        @(posedge clk);
                        #0.1;
                        ev_b_error = 1'b0;
                        ev_r_error = 1'b0;
                        ev_free_drop = 1'b0;
                    end
                join
                if (!apb_done || apb_error) begin
                    fail("W1C write failed");
                end
                if (bit_index == 0) begin
                    m_err_addr = 40'h55_6677_8800;
                    m_err_tag = 8'hEE;
                end
                if (bit_index == 2) begin
                    m_free_tag = 8'hDD;
                end
                read_check(IRQ_STATUS);
            end
            check_all;
            write_check(IRQ_STATUS, 32'h7, 4'hF);
            end_test;
        end
    endtask

    task test_core_reset_access;
        begin
            begin_test("access while the core is in reset");
            write_check(AXI_ID, 32'h77, 4'hF);
            write_check(IRQ_ENABLE, 32'h7, 4'hF);
            event_r_error;
            wait_irq(1'b1);
            @(posedge clk);
            core_rst <= 1'b1;
            repeat (60) @(posedge pclk);
            apb(1'b0, ID, 32'h0, 4'h0);
            if (!apb_done || !apb_error || apb_rdata !== 32'h0) begin
                fail("read in core reset must give PSLVERR and 0");
            end
            apb(1'b1, AXI_ID, 32'h55, 4'hF);
            if (!apb_done || !apb_error) begin
                fail("write in core reset must give PSLVERR");
            end
            if (apb_irq !== 1'b0) begin
                fail("apb_irq high in core reset");
            end
            @(posedge clk);
            core_rst <= 1'b0;
            model_reset;
            repeat (4) @(posedge pclk);
            check_all;

            // An access in flight when the core enters reset completes
            // with PSLVERR while the reset lasts.
            fork
                apb(1'b1, AXI_ID, 32'h66, 4'hF);
                begin
                    @(posedge dut.req);
                    @(posedge clk);
                    core_rst <= 1'b1;
                end
            join
            if (!apb_done || !apb_error || core_rst !== 1'b1) begin
                fail("access in flight at a core reset must end with PSLVERR during the reset");
            end
            repeat (20) @(posedge pclk);
            @(posedge clk);
            core_rst <= 1'b0;
            repeat (4) @(posedge pclk);
            check_all;
            end_test;
        end
    endtask

    task test_latency;
        integer first;
        begin
            begin_test("access latency");
            read_check(ID);
            first = apb_cycles;
            read_check(PARAMS);
            write_check(AXI_ID, 32'h21, 4'hF);
            $display("INFO access takes %0d to %0d pclk cycles from setup to pready",
                     first < apb_cycles ? first : apb_cycles, first < apb_cycles ? apb_cycles : first);
            if (apb_cycles > 8 || first > 8) begin
                fail("access longer than 8 pclk cycles");
            end
            end_test;
        end
    endtask

    // sequence
    integer delay;
    integer round;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        load_table;
        model_reset;

        // power-up: both resets together at the minimum length
        repeat (PRST_CYCLES) @(posedge pclk);
        prst <= 1'b0;
        @(posedge clk);
        core_rst <= 1'b0;
        @(posedge pclk);

        test_reset_values;
        test_read_write;
        test_read_only;
        test_enable_rules;
        test_interrupts;
        test_event_against_clear;
        test_core_reset_access;
        test_latency;

        for (round = 0; round < 3; round = round + 1) begin
            for (delay = 0; delay < 10; delay = delay + 1) begin
                trial_prst(delay, 1'b1);
                trial_prst(delay, 1'b0);
            end
        end
        for (delay = 0; delay < 130; delay = delay + 1) begin
            trial_core_rst(delay, 1'b1, CORE_RST_CYCLES);
            trial_core_rst(delay, delay[0], CORE_RST_SHORT);
        end
        for (delay = 0; delay < 130; delay = delay + 3) begin
            trial_core_rst(delay, 1'b0, CORE_RST_CYCLES);
        end
        for (delay = 0; delay < 10; delay = delay + 1) begin
            for (round = 0; round < 10; round = round + 3) begin
                trial_both(delay, round, delay[0]);
            end
        end
        for (delay = 0; delay < 10; delay = delay + 1) begin
            trial_core_first(delay);
        end

        $display("INFO %0d first accesses refused in the pclk cycle in which the core left reset",
                 refused_after_core_reset);
        $display("G=%0d phase %0d ps: %0d passed, %0d failed", GROUP_SIZE, phase_ps, passed, failed);
        $finish;
    end

endmodule
