// Two rows of two small tiles: c0 s0 over s1 c1, south row mirrored
module chip (
    input  wire        c0_core_clk,
    input  wire        c0_uncore_clk,
    input  wire        c0_core_rst_n,
    input  wire        c0_uncore_rst_n,
    output wire        c0_core_halted,
    input  wire        s0_uncore_clk,
    input  wire        s0_uncore_rst_n,
    output wire        s0_mem_req_valid,
    input  wire [1:0]  s0_mem_resp_data,
    output wire        s0_east_out_valid,
    output wire [1:0]  s0_east_out_flit,
    input  wire        s0_east_out_ready,
    input  wire        s0_east_in_valid,
    input  wire [1:0]  s0_east_in_flit,
    output wire        s0_east_in_ready,
    input  wire        s1_uncore_clk,
    input  wire        s1_uncore_rst_n,
    output wire        s1_mem_req_valid,
    input  wire [1:0]  s1_mem_resp_data,
    output wire        s1_west_out_valid,
    output wire [1:0]  s1_west_out_flit,
    input  wire        s1_west_out_ready,
    input  wire        s1_west_in_valid,
    input  wire [1:0]  s1_west_in_flit,
    output wire        s1_west_in_ready,
    input  wire        s1_cfg_in_data,
    input  wire        c1_core_clk,
    input  wire        c1_uncore_clk,
    input  wire        c1_core_rst_n,
    input  wire        c1_uncore_rst_n,
    output wire        c1_core_halted,
    output wire        c1_cfg_out_data
);

    wire       c0_home_req_valid;
    wire [1:0] c0_home_req_addr;
    wire       s1_home_req_ready;
    wire [1:0] s1_home_resp_data;
    wire       c1_home_req_valid;
    wire [1:0] c1_home_req_addr;
    wire       s0_home_req_ready;
    wire [1:0] s0_home_resp_data;
    wire       s1_east_out_valid;
    wire [1:0] s1_east_out_flit;
    wire       s0_west_in_ready;
    wire       s0_west_out_valid;
    wire [1:0] s0_west_out_flit;
    wire       s1_east_in_ready;
    wire       s1_cfg_out_data;
    wire       c0_cfg_out_data;
    wire       s0_cfg_out_data;

    core c0 (
        .core_clk       (c0_core_clk),
        .uncore_clk     (c0_uncore_clk),
        .core_rst_n     (c0_core_rst_n),
        .uncore_rst_n   (c0_uncore_rst_n),
        .core_halted    (c0_core_halted),
        .home_req_valid (c0_home_req_valid),
        .home_req_addr  (c0_home_req_addr),
        .home_req_ready (s1_home_req_ready),
        .home_resp_data (s1_home_resp_data),
        .cfg_in_data    (s1_cfg_out_data),
        .cfg_out_data   (c0_cfg_out_data)
    );

    l2slice #(.NSLICE(2), .NHOME(1)) s0 (
        .uncore_clk     (s0_uncore_clk),
        .uncore_rst_n   (s0_uncore_rst_n),
        .mem_req_valid  (s0_mem_req_valid),
        .mem_resp_data  (s0_mem_resp_data),
        .home_req_valid (c1_home_req_valid),
        .home_req_addr  (c1_home_req_addr),
        .home_req_ready (s0_home_req_ready),
        .home_resp_data (s0_home_resp_data),
        .east_out_valid (s0_east_out_valid),
        .east_out_flit  (s0_east_out_flit),
        .east_out_ready (s0_east_out_ready),
        .east_in_valid  (s0_east_in_valid),
        .east_in_flit   (s0_east_in_flit),
        .east_in_ready  (s0_east_in_ready),
        .west_out_valid (s0_west_out_valid),
        .west_out_flit  (s0_west_out_flit),
        .west_out_ready (s1_east_in_ready),
        .west_in_valid  (s1_east_out_valid),
        .west_in_flit   (s1_east_out_flit),
        .west_in_ready  (s0_west_in_ready),
        .cfg_in_data    (c0_cfg_out_data),
        .cfg_out_data   (s0_cfg_out_data)
    );

    l2slice #(.NSLICE(2), .NHOME(1)) s1 (
        .uncore_clk     (s1_uncore_clk),
        .uncore_rst_n   (s1_uncore_rst_n),
        .mem_req_valid  (s1_mem_req_valid),
        .mem_resp_data  (s1_mem_resp_data),
        .home_req_valid (c0_home_req_valid),
        .home_req_addr  (c0_home_req_addr),
        .home_req_ready (s1_home_req_ready),
        .home_resp_data (s1_home_resp_data),
        .east_out_valid (s1_east_out_valid),
        .east_out_flit  (s1_east_out_flit),
        .east_out_ready (s0_west_in_ready),
        .east_in_valid  (s0_west_out_valid),
        .east_in_flit   (s0_west_out_flit),
        .east_in_ready  (s1_east_in_ready),
        .west_out_valid (s1_west_out_valid),
        .west_out_flit  (s1_west_out_flit),
        .west_out_ready (s1_west_out_ready),
        .west_in_valid  (s1_west_in_valid),
        .west_in_flit   (s1_west_in_flit),
        .west_in_ready  (s1_west_in_ready),
        .cfg_in_data    (s1_cfg_in_data),
        .cfg_out_data   (s1_cfg_out_data)
    );

    core c1 (
        .core_clk       (c1_core_clk),
        .uncore_clk     (c1_uncore_clk),
        .core_rst_n     (c1_core_rst_n),
        .uncore_rst_n   (c1_uncore_rst_n),
        .core_halted    (c1_core_halted),
        .home_req_valid (c1_home_req_valid),
        .home_req_addr  (c1_home_req_addr),
        .home_req_ready (s0_home_req_ready),
        .home_resp_data (s0_home_resp_data),
        .cfg_in_data    (s0_cfg_out_data),
        .cfg_out_data   (c1_cfg_out_data)
    );

endmodule
