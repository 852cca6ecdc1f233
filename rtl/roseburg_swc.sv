// Roseburg-SWC top: the hub around eight bank pipelines. Two ports issue at
// most one request each per cycle into the crossbar, the banks answer three
// cycles later, and at that return edge the hub loads the port responses and
// updates the flush queue, the release queue and the stream table.
module roseburg_swc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        host_req_valid,
    output logic        host_req_ready,
    input  logic [63:0] host_req_data,
    output logic        host_rsp_valid,
    output logic [63:0] host_rsp_data,
    input  logic        be_req_valid,
    output logic        be_req_ready,
    input  logic [63:0] be_req_data,
    output logic        be_rsp_valid,
    output logic [63:0] be_rsp_data,
    output logic        flush_valid,
    input  logic        flush_ready,
    output logic [63:0] flush_data,
    output logic        release_valid,
    input  logic        release_ready,
    output logic [15:0] release_slot,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        csr_req,
    input  logic        csr_we,
    input  logic [9:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,
    input  logic        scan_en,
    input  logic        test_mode,
    // chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    import swc_pkg::*;

    logic                  rst;
    logic                  reg_rst;
    logic                  reg_core_rst;
    logic [7:0]            bank_sweep_done;
    logic                  sweep_done;
    logic [1:0]            pending;
    logic [1:0][2:0]       op;
    logic [1:0][31:0]      lpn;
    logic [1:0][7:0]       mask;
    logic [1:0][3:0]       stream;
    logic [1:0][15:0]      slot;
    logic [1:0][2:0]       bank;
    logic [1:0][7:0]       set;
    logic [1:0][20:0]      tag;
    logic [1:0]            grant;
    logic [1:0]            hold;
    logic [1:0]            ho_valid;
    logic [1:0][4:0]       ho_index;
    logic [1:0][15:0]      ho_slot;
    logic [1:0][7:0]       ho_mask;
    logic [1:0]            fc_valid;
    logic [1:0][7:0]       fc_mask;
    logic [1:0][4:0]       reserve_index;
    logic                  flush_room_one;
    logic                  flush_room_two;
    logic                  release_room_one;
    logic                  release_room_two;
    logic                  may_alloc;
    bank_req_t [1:0]       request;
    bank_req_t [7:0]       bank_req;
    bank_rsp_t [7:0]       bank_rsp;
    logic [7:0]            bank_ready;
    bank_rsp_t [1:0]       returned;
    logic [1:0][2:0]       returned_bank;
    repl_config_t          cfg;
    logic [15:0][13:0]     quota;
    logic [15:0][13:0]     occupancy;
    logic [15:0][31:0]     write_hits;
    logic [15:0][31:0]     write_misses;
    logic [15:0][31:0]     bypasses;
    logic [4:0]            flush_queued;
    logic [4:0]            release_queued;

    assign scan_out = '0;

    // resets
    swc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    swc_reset_sync u_register_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst       (reg_rst)
    );

    // core reset as the register side sees it
    swc_reset_sync u_core_reset_on_register_side (
        .clk       (reg_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (reg_core_rst)
    );

    // sweep done in every bank
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_done <= 1'b0;
        end else begin
            sweep_done <= &bank_sweep_done;
        end
    end

    // ports
    swc_port #(.PORT(PORT_HOST)) u_host_port (
        .clk        (clk),
        .rst        (rst),
        .rst_n      (rst_n),
        .sweep_done (sweep_done),
        .req_valid  (host_req_valid),
        .req_ready  (host_req_ready),
        .req_data   (host_req_data),
        .rsp_valid  (host_rsp_valid),
        .rsp_data   (host_rsp_data),
        .pending    (pending[0]),
        .op         (op[0]),
        .lpn        (lpn[0]),
        .bank       (bank[0]),
        .set        (set[0]),
        .tag        (tag[0]),
        .mask       (mask[0]),
        .stream     (stream[0]),
        .slot       (slot[0]),
        .granted    (grant[0]),
        .returned   (returned[0])
    );

    swc_port #(.PORT(PORT_BE)) u_back_end_port (
        .clk        (clk),
        .rst        (rst),
        .rst_n      (rst_n),
        .sweep_done (sweep_done),
        .req_valid  (be_req_valid),
        .req_ready  (be_req_ready),
        .req_data   (be_req_data),
        .rsp_valid  (be_rsp_valid),
        .rsp_data   (be_rsp_data),
        .pending    (pending[1]),
        .op         (op[1]),
        .lpn        (lpn[1]),
        .bank       (bank[1]),
        .set        (set[1]),
        .tag        (tag[1]),
        .mask       (mask[1]),
        .stream     (stream[1]),
        .slot       (slot[1]),
        .granted    (grant[1]),
        .returned   (returned[1])
    );

    // bank requests
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            request[p].valid = 1'b0;
            request[p].port = 1'(p);
            request[p].op = op[p];
            request[p].set = set[p];
            request[p].tag = TAG_BITS'(tag[p]);
            request[p].mask = mask[p];
            request[p].stream = stream[p];
            request[p].spare_slot = slot[p];
            request[p].may_alloc = (p == 0) && may_alloc;
            request[p].ho_valid = ho_valid[p];
            request[p].ho_index = ho_index[p];
            request[p].ho_slot = ho_slot[p];
            request[p].ho_mask = ho_mask[p];
            request[p].fc_valid = fc_valid[p];
            request[p].fc_mask = fc_mask[p];
            request[p].flush_index = reserve_index[p];
        end
    end

    swc_crossbar u_crossbar (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pending       (pending),
        .hold          (hold),
        .bank          (bank),
        .request       (request),
        .room_one      (flush_room_one && release_room_one),
        .room_two      (flush_room_two && release_room_two),
        .grant         (grant),
        .bank_ready    (bank_ready),
        .bank_req      (bank_req),
        .bank_rsp      (bank_rsp),
        .returned      (returned),
        .returned_bank (returned_bank)
    );

    // banks
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        swc_bank #(.BANK_ID(b)) u_bank (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .cfg        (cfg),
            .req        (bank_req[b]),
            .ready      (bank_ready[b]),
            .rsp        (bank_rsp[b]),
            .sweep_done (bank_sweep_done[b])
        );
    end

    // queues
    swc_flush_queue u_flush_queue (
        .clk           (clk),
        .rst           (rst),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lpn           (lpn),
        .bank          (bank),
        .set           (set),
        .tag           (tag),
        .grant         (grant),
        .hold          (hold),
        .ho_valid      (ho_valid),
        .ho_index      (ho_index),
        .ho_slot       (ho_slot),
        .ho_mask       (ho_mask),
        .fc_valid      (fc_valid),
        .fc_mask       (fc_mask),
        .reserve_index (reserve_index),
        .room_one      (flush_room_one),
        .room_two      (flush_room_two),
        .returned      (returned),
        .returned_bank (returned_bank),
        .flush_valid   (flush_valid),
        .flush_ready   (flush_ready),
        .flush_data    (flush_data),
        .queued        (flush_queued)
    );

    swc_release_queue u_release_queue (
        .clk           (clk),
        .rst           (rst),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .grant         (grant),
        .room_one      (release_room_one),
        .room_two      (release_room_two),
        .returned      (returned),
        .release_valid (release_valid),
        .release_ready (release_ready),
        .release_slot  (release_slot),
        .queued        (release_queued)
    );

    // streams
    swc_stream_table u_stream_table (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .quota        (quota),
        .write_stream (stream[0]),
        .write_issue  (grant[0] && (op[0] == OP_WRITE)),
        .may_alloc    (may_alloc),
        .returned     (returned),
        .occupancy    (occupancy),
        .write_hits   (write_hits),
        .write_misses (write_misses),
        .bypasses     (bypasses)
    );

    // registers
    swc_csr u_csr (
        .clk            (clk),
        .rst            (rst),
        .reg_clk        (reg_clk),
        .reg_rst        (reg_rst),
        .reg_core_rst   (reg_core_rst),
        .rst_n          (rst_n),
        .reg_rst_n      (reg_rst_n),
        .scan_en        (scan_en),
        .csr_req        (csr_req),
        .csr_we         (csr_we),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (csr_ack),
        .csr_rdata      (csr_rdata),
        .sweep_done     (sweep_done),
        .flush_queued   (flush_queued),
        .release_queued (release_queued),
        .occupancy      (occupancy),
        .write_hits     (write_hits),
        .write_misses   (write_misses),
        .bypasses       (bypasses),
        .cfg            (cfg),
        .quota          (quota)
    );

endmodule
