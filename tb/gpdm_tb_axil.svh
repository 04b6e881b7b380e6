// AXI4-Lite master, register access tasks, register-port monitor and frame configuration

  // Register map
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegControl = 8'h04;
  localparam logic [7:0] RegWidth = 8'h08;
  localparam logic [7:0] RegHeight = 8'h0C;
  localparam logic [7:0] RegBorder = 8'h10;
  localparam logic [7:0] RegFlat = 8'h14;
  localparam logic [7:0] RegDolp = 8'h18;
  localparam logic [7:0] RegFlushTimeout = 8'h1C;
  localparam logic [7:0] RegStatus = 8'h20;
  localparam logic [7:0] RegErrors = 8'h24;
  localparam logic [7:0] RegParity0 = 8'h40;

  localparam logic [31:0] IdValue = 32'h47504401;
  localparam logic [1:0] RespOkay = 2'd0;
  localparam logic [1:0] RespSlverr = 2'd2;

  // ERRORS bits
  localparam int ErrNoSof = 0;
  localparam int ErrAborted = 4;

  // Configuration registers in cfg.hex order, with their reset values and widths
  logic [7:0]  config_address [6] = '{RegWidth, RegHeight, RegBorder, RegFlat, RegDolp, RegFlushTimeout};
  logic [31:0] config_reset [6] = '{32'd4096, 32'd4096, 32'd0, 32'd64, 32'd0, 32'd4096};
  logic [31:0] config_mask [6] = '{32'h1FFF, 32'h1FFF, 32'h3, 32'h3FFF, 32'h7FF, 32'hFFFF};
  logic [31:0] config_shadow [6] = '{32'd4096, 32'd4096, 32'd0, 32'd64, 32'd0, 32'd4096};

  function automatic bit address_mapped(input logic [7:0] address);
    int word;
    word = int'(address[7:2]);
    return word <= 9 || (word >= 16 && word <= 21);
  endfunction

  function automatic logic [1:0] expected_response(input logic [7:0] address);
    return address_mapped(address) ? RespOkay : RespSlverr;
  endfunction

  // Register-port reset as the synchronizer sees it, and transfer counts
  logic [1:0] lite_reset_stages = 2'b00;
  bit         lite_checks_on = 1'b0;
  int         lite_edges = 0;
  int         address_writes = 0;
  int         data_writes = 0;
  int         write_responses = 0;
  int         read_requests = 0;
  int         read_responses = 0;
  int         abandoned_transfers = 0;
  bit         response_held = 1'b0;
  logic [1:0] response_held_value = '0;
  bit         read_held = 1'b0;
  logic [33:0] read_held_value = '0;

  function automatic bit lite_in_reset();
    return !lite_reset_stages[1];
  endfunction

  // Returns at the lite_clk edge after which the register port leaves reset,
  // so that an access driven next is sampled in its first cycle out of reset
  task automatic wait_lite_release();
    do
      @(posedge lite_clk);
    while (lite_reset_stages !== 2'b01);
  endtask

  always @(posedge lite_clk) begin : lite_monitor
    lite_reset_stages <= {lite_reset_stages[0], lite_rst_n};
    lite_edges <= lite_edges + 1;
    if (lite_edges == 2)
      lite_checks_on <= 1'b1;

    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d lite rst %0d aw %0d%0d %02h w %0d%0d %08h b %0d%0d %0d ar %0d%0d %02h r %0d%0d %08h %0d", cycle,
               lite_in_reset(), s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready,
               s_axil_wdata, s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready,
               s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp);

    if (lite_checks_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        report_error("unknown value on a register-port handshake output");

      if (lite_in_reset()) begin
        if (address_writes + data_writes + read_requests > write_responses * 2 + read_responses)
          abandoned_transfers++;
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
            s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
          report_error("register-port ready or valid high while lite_rst_n is in effect");
        address_writes = 0;
        data_writes = 0;
        write_responses = 0;
        read_requests = 0;
        read_responses = 0;
        response_held <= 1'b0;
        read_held <= 1'b0;
      end else begin
        // Responses held until taken
        if (response_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== response_held_value))
          report_error("write response changed or withdrawn before bready");
        if (read_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== read_held_value))
          report_error("read response changed or withdrawn before rready");
        response_held <= s_axil_bvalid && !s_axil_bready;
        response_held_value <= s_axil_bresp;
        read_held <= s_axil_rvalid && !s_axil_rready;
        read_held_value <= {s_axil_rresp, s_axil_rdata};

        // Responses only for accepted requests, one of each outstanding
        if (s_axil_bvalid && (address_writes <= write_responses || data_writes <= write_responses))
          report_error("write response with no complete write outstanding");
        if (s_axil_rvalid && read_requests <= read_responses)
          report_error("read response with no read outstanding");
        if (s_axil_awvalid && s_axil_awready) begin
          if (address_writes > write_responses)
            report_error("second write address accepted while one is outstanding");
          address_writes++;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          if (data_writes > write_responses)
            report_error("second write data accepted while one is outstanding");
          data_writes++;
        end
        if (s_axil_bvalid && s_axil_bready)
          write_responses++;
        if (s_axil_arvalid && s_axil_arready) begin
          if (read_requests > read_responses)
            report_error("second read accepted while one is outstanding");
          read_requests++;
        end
        if (s_axil_rvalid && s_axil_rready)
          read_responses++;
      end
    end
  end

  // Channel locks for the threads that share the port, granted in order of
  // request so that every simulator runs the same sequence of accesses
  int write_tickets = 0;
  int write_served = 0;
  int read_tickets = 0;
  int read_served = 0;

  task automatic lock_write();
    int ticket;
    ticket = write_tickets;
    write_tickets++;
    while (write_served != ticket)
      @(posedge lite_clk);
  endtask

  task automatic unlock_write();
    write_served++;
  endtask

  task automatic lock_read();
    int ticket;
    ticket = read_tickets;
    read_tickets++;
    while (read_served != ticket)
      @(posedge lite_clk);
  endtask

  task automatic unlock_read();
    read_served++;
  endtask

  // One write. Delays are in lite_clk cycles: each channel opens after its own
  // delay, and bready rises once the response has waited response_delay cycles.
  // A lite reset abandons the write, as it does for the master.
  int write_both_step = 0;
  int write_response_step = 0;

  task automatic axil_write_access(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                   input int address_delay, input int data_delay, input int response_delay,
                                   output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int step;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    step = 0;
    waited = 0;
    write_both_step = -1;
    write_response_step = -1;
    while (!completed) begin
      @(negedge core_clk);
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done && step >= address_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobes;
      s_axil_wvalid = !data_done && step >= data_delay;
      s_axil_bready = waited >= response_delay;
      @(posedge lite_clk);
      if (lite_in_reset())
        break;
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (address_done && data_done && write_both_step < 0)
        write_both_step = step;
      if (s_axil_bvalid && write_response_step < 0)
        write_response_step = step;
      if (s_axil_bvalid && s_axil_bready) begin
        completed = 1'b1;
        response = s_axil_bresp;
      end else if (s_axil_bvalid)
        waited++;
      step++;
      if (step > 100 + address_delay + data_delay + response_delay) begin
        report_error($sformatf("write of 0x%02h got no response", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (completed && write_response_step - write_both_step > 2)
      report_error($sformatf("write response %0d cycles after the write was held", write_response_step - write_both_step));
  endtask

  int read_request_step = 0;
  int read_response_step = 0;

  task automatic axil_read_access(input logic [7:0] address, input int address_delay, input int response_delay,
                                  output logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_done;
    int step;
    int waited;
    address_done = 1'b0;
    completed = 1'b0;
    data = 'x;
    response = 2'bxx;
    step = 0;
    waited = 0;
    read_request_step = -1;
    read_response_step = -1;
    while (!completed) begin
      @(negedge core_clk);
      s_axil_araddr = address;
      s_axil_arvalid = !address_done && step >= address_delay;
      s_axil_rready = waited >= response_delay;
      @(posedge lite_clk);
      if (lite_in_reset())
        break;
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        read_request_step = step;
      end
      if (s_axil_rvalid && read_response_step < 0)
        read_response_step = step;
      if (s_axil_rvalid && s_axil_rready) begin
        completed = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end else if (s_axil_rvalid)
        waited++;
      step++;
      if (step > 100 + address_delay + response_delay) begin
        report_error($sformatf("read of 0x%02h got no response", address));
        break;
      end
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (completed && read_response_step - read_request_step > 2)
      report_error($sformatf("read data %0d cycles after the address", read_response_step - read_request_step));
  endtask

  // Register accesses: the response must match the map
  task automatic reg_write_held(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit completed;
    axil_write_access(address, data, strobes, 0, 0, 0, response, completed);
    if (!completed)
      report_error($sformatf("write of 0x%08h to 0x%02h did not complete", data, address));
    else if (response !== expected_response(address))
      report_error($sformatf("write to 0x%02h answered %0d, expected %0d", address, response,
                             expected_response(address)));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    lock_write();
    reg_write_held(address, data, strobes);
    unlock_write();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    lock_read();
    axil_read_access(address, 0, 0, data, response, completed);
    unlock_read();
    if (!completed)
      report_error($sformatf("read of 0x%02h did not complete", address));
    else if (response !== expected_response(address))
      report_error($sformatf("read of 0x%02h answered %0d, expected %0d", address, response,
                             expected_response(address)));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                             expected, mask));
  endtask

  task automatic check_parity_counts(input int expected [6], input string what);
    for (int s = 0; s < 6; s++)
      reg_check(RegParity0 + 8'(4 * s), 32'(expected[s]), $sformatf("%s, PARITY_COUNT%0d", what, s));
  endtask

  task automatic check_parity_zero(input string what);
    int zero [6] = '{0, 0, 0, 0, 0, 0};
    check_parity_counts(zero, what);
  endtask

  // Configuration writer. A frame's configuration is written once the
  // previous frame has sampled its own, so frames can follow with no gap.
  bit auto_config = 1'b1;
  bit config_scramble = 1'b0;
  bit config_writing = 1'b0;
  int config_epoch = 0;

  task automatic write_config_value(input int index, input logic [31:0] value);
    lock_write();
    config_writing = 1'b1;
    config_epoch++;
    reg_write_held(config_address[index], value);
    if (trace_from >= 0)
      $display("TRACE %0d configuration 0x%02h = 0x%08h written", cycle, config_address[index], value);
    config_shadow[index] = value & config_mask[index];
    config_epoch++;
    config_writing = 1'b0;
    unlock_write();
  endtask

  task automatic write_job_config(input int j);
    logic [31:0] value;
    int id;
    id = job_case[j];
    // Writes landing after a start of frame must not reach that frame. FLUSH_TIMEOUT
    // is left out: it is not part of the sampled configuration and acts at once.
    if (config_scramble)
      for (int i = 0; i < CfgFlushTimeout; i++)
        if (random_range(random_config, 0, 2) == 0)
          write_config_value(i, next_random(random_config) & config_mask[i]);
    for (int i = 0; i < 6; i++) begin
      value = case_config[id][i];
      if (i == CfgFlushTimeout && job_flush_timeout[j] >= 0)
        value = 32'(job_flush_timeout[j]);
      if ((value & config_mask[i]) !== config_shadow[i])
        write_config_value(i, value);
    end
  endtask

  // The configurer decides an eighth of a cycle after each rising edge of lite_clk
  initial begin : configurer
    forever begin
      @(posedge lite_clk);
      #(period_ns / 8.0);
      if (auto_config && configs_done < jobs_posted &&
          (configs_done == 0 || job_sof_seen[configs_done - 1] || job_driven[configs_done - 1])) begin
        write_job_config(configs_done);
        configs_done++;
      end
    end
  end

  // Writes a job's configuration now and lets the driver start it at once
  task automatic configure_now(input int id, input int flush_timeout = -1);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      value = case_config[id][i];
      if (i == CfgFlushTimeout && flush_timeout >= 0)
        value = 32'(flush_timeout);
      if ((value & config_mask[i]) !== config_shadow[i])
        write_config_value(i, value);
    end
  endtask

  task automatic forget_config();
    for (int i = 0; i < 6; i++)
      config_shadow[i] = config_reset[i];
  endtask

  // Register traffic that leaves the configuration as it is
  bit traffic_on = 1'b0;
  int traffic_accesses = 0;

  task automatic traffic_read();
    logic [31:0] data;
    logic [7:0] address;
    int epoch;
    bit writing;
    int index;
    address = 8'(4 * random_range(random_traffic, 0, 63));
    epoch = config_epoch;
    writing = config_writing;
    reg_read(address, data);
    index = -1;
    for (int i = 0; i < 6; i++)
      if (config_address[i] == address)
        index = i;
    if (!address_mapped(address)) begin
      if (data !== 32'h0)
        report_error($sformatf("unmapped 0x%02h reads 0x%08h", address, data));
    end else if (address == RegId) begin
      if (data !== IdValue)
        report_error($sformatf("ID reads 0x%08h", data));
    end else if (index >= 0 && !writing && !config_writing && epoch == config_epoch) begin
      if (data !== config_shadow[index])
        report_error($sformatf("register 0x%02h reads 0x%08h, last written 0x%08h", address, data,
                               config_shadow[index]));
    end else if (address >= RegParity0) begin
      if (data !== 32'h0)
        report_error($sformatf("parity counter 0x%02h reads %0d", address, data));
    end else if (address == RegControl) begin
      if (data !== 32'h0)
        report_error($sformatf("CONTROL reads 0x%08h", data));
    end else if (address == RegStatus) begin
      if (data[31:3] !== '0)
        report_error($sformatf("STATUS reads 0x%08h with memory BIST idle", data));
    end else if (address == RegErrors) begin
      if ((data[5:0] & ~(errors_expected | errors_open)) !== '0 || data[31:6] !== '0)
        report_error($sformatf("ERRORS reads 0x%08h, only 0x%02h expected", data, errors_expected));
    end
  endtask

  task automatic traffic_write();
    int choice;
    int index;
    int word;
    logic [31:0] data;
    // Values drawn one by one, since the order of evaluating arguments is free
    choice = random_range(random_traffic, 0, 4);
    word = random_range(random_traffic, 0, 63);
    data = next_random(random_traffic);
    case (choice)
      0: reg_write(8'(4 * (22 + word % 42)), data);
      1: reg_write(8'(4 * (10 + word % 6)), data);
      2: reg_write(RegErrors, 32'h0);
      3: reg_write(word[0] ? RegId : RegStatus, data);
      default: begin
        // Rewrite a configuration register with the value it holds
        index = random_range(random_traffic, 0, 5);
        lock_write();
        config_writing = 1'b1;
        config_epoch++;
        reg_write_held(config_address[index], config_shadow[index]);
        config_epoch++;
        config_writing = 1'b0;
        unlock_write();
      end
    endcase
  endtask

  initial begin : register_traffic
    forever begin
      @(posedge lite_clk);
      if (traffic_on) begin
        repeat (random_range(random_traffic, 0, 12))
          @(posedge lite_clk);
        if (random_range(random_traffic, 0, 1) == 0)
          traffic_read();
        else
          traffic_write();
        traffic_accesses++;
      end
    end
  end
