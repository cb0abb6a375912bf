// Sample ring with port registers, even and odd two-port banks, lagged reader, capture and six-sample window.
module tcr_sample_ring (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            adc_valid,
    input  logic [9:0]      adc_i0,
    input  logic [9:0]      adc_q0,
    input  logic [9:0]      adc_i1,
    input  logic [9:0]      adc_q1,
    input  logic            cfg_run,
    input  logic            cfg_capture_start,
    input  logic [7:0]      cfg_lag,
    input  logic            cap_rd_req,
    input  logic [8:0]      cap_rd_addr,
    output logic            cap_rd_valid,
    output logic [19:0]     cap_rd_data,
    output logic            win_valid,      // the window took a pair and holds three
    output logic [5:0][9:0] win_i,          // w[0] oldest
    output logic [5:0][9:0] win_q,
    output logic            inc_sample_drop,
    output logic            capture_busy,
    output logic            capture_done
);

    // PORT REGISTERS
    logic       port_valid;
    logic [9:0] port_i0;
    logic [9:0] port_q0;
    logic [9:0] port_i1;
    logic [9:0] port_q1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= adc_valid;
    end

    always_ff @(posedge clk) begin
        port_i0 <= adc_i0;
        port_q0 <= adc_q0;
        port_i1 <= adc_i1;
        port_q1 <= adc_q1;
    end

    // CAPTURE STATE
    logic [8:0] write_ptr;              // pairs written, bit 8 counts the wrap
    logic       capture_hold;           // capture finished, pairs are dropped
    logic       write_capture;
    logic       write_run;
    logic       write_pair;
    logic       capture_last;

    assign write_capture = port_valid & capture_busy;
    assign write_run = port_valid & cfg_run & !capture_busy;
    assign write_pair = write_capture | write_run;
    assign capture_last = write_capture & (write_ptr[7:0] == 8'hFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_busy <= 1'b0;
        else if (cfg_capture_start)
            capture_busy <= 1'b1;
        else if (cfg_run | capture_last)
            capture_busy <= 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_done <= 1'b0;
        else if (cfg_capture_start)
            capture_done <= 1'b0;
        else if (capture_last & !cfg_run)
            capture_done <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_hold <= 1'b0;
        else if (cfg_capture_start | cfg_run)
            capture_hold <= 1'b0;
        else if (capture_last)
            capture_hold <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            inc_sample_drop <= 1'b0;
        else
            inc_sample_drop <= port_valid & capture_hold;
    end

    // WRITER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_ptr <= 9'd0;
        else if (cfg_capture_start)
            write_ptr <= 9'd0;
        else if (capture_busy & cfg_run)
            write_ptr <= 9'd0;
        else if (!capture_busy & !cfg_run)
            write_ptr <= 9'd0;
        else if (write_pair)
            write_ptr <= write_ptr + 9'd1;
    end

    // READER
    // A read is issued only for pairs whose write finished on an earlier
    // edge, so port B never meets port A on one address.
    logic [8:0] read_ptr;
    logic [8:0] unread;
    logic       read_started;
    logic       read_pair;

    assign unread = write_ptr - read_ptr;
    assign read_pair = cfg_run & !capture_busy & (unread != 9'd0) & (read_started | (unread >= {1'b0, cfg_lag}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_started <= 1'b0;
        else if (!cfg_run)
            read_started <= 1'b0;
        else if (read_pair)
            read_started <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_ptr <= 9'd0;
        else if (!cfg_run)
            read_ptr <= 9'd0;
        else if (read_pair)
            read_ptr <= read_ptr + 9'd1;
    end

    // PORT B REQUESTS
    // Port B belongs to the window while the loops run, so a capture read
    // then answers at once with zero.
    logic       capture_read;
    logic       capture_zero;
    logic       read_enable;
    logic [7:0] read_address;

    assign capture_read = cap_rd_req & !cfg_run;
    assign capture_zero = cap_rd_req & cfg_run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= read_pair | capture_read;
    end

    always_ff @(posedge clk) begin
        if (read_pair)
            read_address <= read_ptr[7:0];
        else
            read_address <= cap_rd_addr[8:1];
    end

    // BANKS
    logic [19:0] even_data;
    logic [19:0] odd_data;
    logic [11:0] even_unused;
    logic [11:0] odd_unused;

    tcr_sram_2p_256x32 u_bank_even (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_pair),
        .wr_addr (write_ptr[7:0]),
        .wr_data ({12'd0, port_i0, port_q0}),
        .wr_mask (32'h000F_FFFF),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data ({even_unused, even_data})
    );

    tcr_sram_2p_256x32 u_bank_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (write_pair),
        .wr_addr (write_ptr[7:0]),
        .wr_data ({12'd0, port_i1, port_q1}),
        .wr_mask (32'h000F_FFFF),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data ({odd_unused, odd_data})
    );

    // READ PIPELINE
    // Read data leaves the bank wrappers two cycles after the request register.
    logic [2:0] window_pending;
    logic [2:0] capture_pending;
    logic [2:0] capture_bank;
    logic       take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_pending <= 3'b000;
        else if (!cfg_run)
            window_pending <= 3'b000;
        else
            window_pending <= {window_pending[1:0], read_pair};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_pending <= 3'b000;
        else
            capture_pending <= {capture_pending[1:0], capture_read};
    end

    always_ff @(posedge clk) begin
        capture_bank <= {capture_bank[1:0], cap_rd_addr[0]};
    end

    assign take = window_pending[2];

    // CAPTURE READ-BACK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cap_rd_valid <= 1'b0;
        else
            cap_rd_valid <= capture_pending[2] | capture_zero;
    end

    always_ff @(posedge clk) begin
        if (!capture_pending[2])
            cap_rd_data <= 20'd0;
        else if (capture_bank[2])
            cap_rd_data <= odd_data;
        else
            cap_rd_data <= even_data;
    end

    // WINDOW
    logic [1:0] window_fill;            // pairs in the window since the start, up to two

    always_ff @(posedge clk) begin
        if (take) begin
            for (int k = 0; k < 4; k++) begin
                win_i[k] <= win_i[k + 2];
                win_q[k] <= win_q[k + 2];
            end
            win_i[4] <= even_data[19:10];
            win_q[4] <= even_data[9:0];
            win_i[5] <= odd_data[19:10];
            win_q[5] <= odd_data[9:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_fill <= 2'd0;
        else if (!cfg_run)
            window_fill <= 2'd0;
        else if (take & (window_fill != 2'd2))
            window_fill <= window_fill + 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            win_valid <= 1'b0;
        else
            win_valid <= take & cfg_run & (window_fill == 2'd2);
    end

endmodule
