// Cobaltite-TRU top-level testbench

`timescale 1ns/1ps

`include "tru_tb_stimulus.svh"

module tru_tb;
  import tru_model_pkg::*;
  import tru_stimulus_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;
  real period_ns = 0.909;

  // quad return
  logic qr_valid = 1'b0;
  logic [5:0] qr_slot = '0;
  logic [2:0] qr_quad = '0;
  logic [511:0] qr_data = '0;

  // slot allocation
  logic alloc_valid = 1'b0;
  logic [3:0] alloc_warp = '0;
  logic [7:0] alloc_dst = '0;
  logic [3:0] alloc_chmask = '0;
  logic [1:0] alloc_fmt = '0;
  logic [31:0] alloc_lanes = '0;
  wire alloc_ready;
  wire [5:0] alloc_slot;

  // register file
  logic [3:0] rf_busy = '0;
  wire rf_wr_valid;
  wire [3:0] rf_wr_warp;
  wire [7:0] rf_wr_reg;
  wire [31:0] rf_wr_mask;
  wire [1023:0] rf_wr_data;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // scan, idle in function
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tru_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .arst_n        (arst_n),
    .qr_valid      (qr_valid),
    .qr_slot       (qr_slot),
    .qr_quad       (qr_quad),
    .qr_data       (qr_data),
    .alloc_valid   (alloc_valid),
    .alloc_warp    (alloc_warp),
    .alloc_dst     (alloc_dst),
    .alloc_chmask  (alloc_chmask),
    .alloc_fmt     (alloc_fmt),
    .alloc_lanes   (alloc_lanes),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .rf_busy       (rf_busy),
    .rf_wr_valid   (rf_wr_valid),
    .rf_wr_warp    (rf_wr_warp),
    .rf_wr_reg     (rf_wr_reg),
    .rf_wr_mask    (rf_wr_mask),
    .rf_wr_data    (rf_wr_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "tru_tb_engine.svh"
  `include "tru_tb_tests.svh"

  string test_name;
  bit started = 0;

  // start the clocks and the bench processes
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    $display("tru_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload", "order", "convert", "errors", "banks", "backpressure", "axi", "reset_core", "reset_axi",
      "reset_both", "pick_rate", "pick_bound": ;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    fork
      clock_generator();
      core_loop();
      axi_loop();
      axi_server();
      service_server();
    join_none
    started = 1;
  end

  // each run in its own process
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "convert") begin
      test_convert();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "banks") begin
      test_banks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pick_rate") begin
      test_pick_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pick_bound") begin
      test_pick_bound();
      finish_run();
    end
  end

endmodule
