// Four-state reset check of resolver, on the RTL or on a netlist
`timescale 1ns / 1ps

module check_four_state;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic host_cmd_valid;
  logic host_cmd_ready;
  logic [127:0] host_cmd_data;
  logic host_wdata_tvalid;
  logic host_wdata_tready;
  logic [255:0] host_wdata_tdata;
  logic host_wdata_tlast;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [63:0] host_rsp_data;
  logic map_req_valid;
  logic map_req_ready;
  logic [127:0] map_req_data;
  logic map_rsp_valid;
  logic map_rsp_ready;
  logic [127:0] map_rsp_data;
  logic eng_desc_valid;
  logic eng_desc_ready;
  logic [127:0] eng_desc_data;
  logic eng_data_tvalid;
  logic eng_data_tready;
  logic [255:0] eng_data_tdata;
  logic eng_data_tlast;
  logic eng_cpl_valid;
  logic eng_cpl_ready;
  logic [63:0] eng_cpl_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  resolver dut (
    .clk,
    .rst_n,
    .host_cmd_valid,
    .host_cmd_ready,
    .host_cmd_data,
    .host_wdata_tvalid,
    .host_wdata_tready,
    .host_wdata_tdata,
    .host_wdata_tlast,
    .host_rsp_valid,
    .host_rsp_ready,
    .host_rsp_data,
    .map_req_valid,
    .map_req_ready,
    .map_req_data,
    .map_rsp_valid,
    .map_rsp_ready,
    .map_rsp_data,
    .eng_desc_valid,
    .eng_desc_ready,
    .eng_desc_data,
    .eng_data_tvalid,
    .eng_data_tready,
    .eng_data_tdata,
    .eng_data_tlast,
    .eng_cpl_valid,
    .eng_cpl_ready,
    .eng_cpl_data,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Control outputs
  localparam int CONTROL_COUNT = 8;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "host_cmd_ready", "host_wdata_tready", "host_rsp_valid", "map_req_valid",
    "map_rsp_ready", "eng_desc_valid", "eng_data_tvalid", "eng_cpl_ready"
  };
  logic [CONTROL_COUNT-1:0] control;
  assign control = {eng_cpl_ready, eng_data_tvalid, eng_desc_valid, map_rsp_ready,
                    map_req_valid, host_rsp_valid, host_wdata_tready, host_cmd_ready};

  bit checking = 1'b0;
  bit command_ready_seen = 1'b0;
  int sample_count = 0;
  int unknown_samples [CONTROL_COUNT];
  realtime first_unknown [CONTROL_COUNT];

  // Samples a quarter period after each clock edge, once the zero-delay logic has settled
  always @(clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      sample_count++;
      if (host_cmd_ready === 1'b1) begin
        command_ready_seen = 1'b1;
      end
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end
    end
  end

  // Transfers seen
  int commands = 0;
  int beats_in = 0;
  int responses = 0;
  int map_requests = 0;
  int descriptors = 0;
  int beats_out = 0;

  always @(posedge clk) begin
    commands += int'(host_cmd_valid === 1'b1 && host_cmd_ready === 1'b1);
    beats_in += int'(host_wdata_tvalid === 1'b1 && host_wdata_tready === 1'b1);
    responses += int'(host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1);
    map_requests += int'(map_req_valid === 1'b1 && map_req_ready === 1'b1);
    descriptors += int'(eng_desc_valid === 1'b1 && eng_desc_ready === 1'b1);
    beats_out += int'(eng_data_tvalid === 1'b1 && eng_data_tready === 1'b1);
  end

  // Handshake sources hold valid and data until accepted
  task automatic drive_sources(bit traffic);
    if (!host_cmd_valid || host_cmd_ready) begin
      host_cmd_valid = traffic && ($urandom_range(3) == 0);
      host_cmd_data = {$urandom, $urandom, $urandom, $urandom};
    end
    if (!host_wdata_tvalid || host_wdata_tready) begin
      host_wdata_tvalid = traffic && ($urandom_range(1) == 0);
      for (int word = 0; word < 8; word++) begin
        host_wdata_tdata[32*word +: 32] = $urandom;
      end
      host_wdata_tlast = ($urandom_range(127) == 0);
    end
    if (!map_rsp_valid || map_rsp_ready) begin
      map_rsp_valid = traffic && ($urandom_range(7) == 0);
      map_rsp_data = {$urandom, $urandom, $urandom, $urandom};
    end
    host_rsp_ready = !traffic || ($urandom_range(3) != 0);
    map_req_ready = !traffic || ($urandom_range(3) != 0);
    eng_desc_ready = !traffic || ($urandom_range(3) != 0);
    eng_data_tready = !traffic || ($urandom_range(3) != 0);
  endtask

  initial begin
    host_cmd_valid = 1'b0;
    host_cmd_data = '0;
    host_wdata_tvalid = 1'b0;
    host_wdata_tdata = '0;
    host_wdata_tlast = 1'b0;
    host_rsp_ready = 1'b1;
    map_req_ready = 1'b1;
    map_rsp_valid = 1'b0;
    map_rsp_data = '0;
    eng_desc_ready = 1'b1;
    eng_data_tready = 1'b1;
    // Completions stay off, since random ones would name entries out of order
    eng_cpl_valid = 1'b0;
    eng_cpl_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    void'($urandom(1));

    // Two cycles from the unknown start, then the minimum reset. The design's assertions are
    // off until the reset pipeline has filled, because their disable term is unknown before.
    $assertoff;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;

    // Idle through the tag sweep
    repeat (IDLE_CYCLES) @(negedge clk);

    // Random traffic
    repeat (TRAFFIC_CYCLES) begin
      drive_sources(1'b1);
      @(negedge clk);
    end
    drive_sources(1'b0);
    repeat (20) @(negedge clk);

    if (!command_ready_seen) begin
      $display("FOUR STATE: host_cmd_ready never rose after the reset");
    end
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("FOUR STATE: %s unknown in %0d of %0d samples, first at %0.2f ns",
                 CONTROL_NAMES[i], unknown_samples[i], sample_count, first_unknown[i]);
      end
    end
    $display("FOUR STATE: transfers: %0d commands, %0d beats in, %0d responses, %0d map requests, %0d descriptors, %0d beats out",
             commands, beats_in, responses, map_requests, descriptors, beats_out);
    if (!command_ready_seen || unknown_samples.sum() > 0) begin
      $display("FOUR STATE FAIL");
      $error("control outputs unknown after the reset");
    end else begin
      $display("FOUR STATE PASS: %0d samples of %0d control outputs", sample_count, CONTROL_COUNT);
    end
    $finish;
  end

endmodule
