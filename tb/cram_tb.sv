module cram_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cram_ref::*;

  logic clk = 0;
  logic rst_n = 0;
  logic req_valid = 0;
  wire req_ready;
  logic [351:0] req_index = 0;
  logic [31:0] req_mask = 0;
  logic [5:0] req_tag = 0;
  logic upd_valid = 0;
  wire upd_ready;
  logic [8:0] upd_addr = 0;
  logic [127:0] upd_data = 0;
  wire ret_valid;
  wire [1023:0] ret_data;
  wire [31:0] ret_mask;
  wire [5:0] ret_tag;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 0;
  logic [73:0] scan_in = 0;
  wire [73:0] scan_out;

  cram_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_index      (req_index),
    .req_mask       (req_mask),
    .req_tag        (req_tag),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_mask       (ret_mask),
    .ret_tag        (ret_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  int ring_to_core = 10;
  string test_name = "";
  int seed = 1;
  cram_model model;
  cram_random random;

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    ring_to_core = int'(ring_period_ns / period_ns);
    model = new(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // core monitor

  longint core_edge = 0;
  int low_run = 0;
  bit reset_seen = 0;
  longint rise_edge = -1;
  bit request_taken = 0;
  bit update_taken = 0;
  longint last_update_taken_edge = -1;
  bit ready_watch = 0;
  bit return_watch = 0;

  task automatic check_core_outputs();
    if (low_run > 0) begin
      if (req_ready || upd_ready)
        model.fail("req_ready or upd_ready high while rst_n is low");
      if (ret_valid)
        model.fail("ret_valid high while rst_n is low");
      model.check_idle(ret_mask, ret_tag, ret_data, low_run >= 3);
    end else begin
      if (rise_edge == core_edge - 1 && !(req_ready && upd_ready))
        model.fail("req_ready or upd_ready low after the first edge that samples rst_n high");
      if (ret_valid)
        model.check_beat(core_edge - 1, ret_mask, ret_tag, ret_data);
      else
        model.check_idle(ret_mask, ret_tag, ret_data, 1);
    end
  endtask

  always @(posedge clk) begin : core_monitor
    core_edge++;
    model.tick(core_edge, $realtime);

    if (reset_seen)
      check_core_outputs();

    if (!rst_n) begin
      if (low_run == 0)
        model.core_reset_fall();
      low_run++;
      reset_seen = 1;
    end else if (reset_seen) begin
      if (low_run > 0) begin
        model.core_reset_rise();
        rise_edge = core_edge;
      end
      low_run = 0;

      if (upd_valid && upd_ready) begin
        model.take_update(upd_addr, upd_data);
        update_taken = 1;
        last_update_taken_edge = core_edge;
      end else if (upd_valid) begin
        model.sticky_event(1, $realtime, rise_edge != core_edge);
      end

      if (req_valid && req_ready) begin
        void'(model.take_request(req_index, req_mask, req_tag));
        request_taken = 1;
      end else if (req_valid) begin
        model.sticky_event(2, $realtime, rise_edge != core_edge);
      end

      if (ready_watch && req_valid && !req_ready)
        model.fail("req_ready low in a sustained stream: a freed entry was not refilled on the edge that freed it");
      if (return_watch && !ret_valid)
        model.fail("no return beat in a cycle of a sustained stream");
    end
  end

  // ports change only at rising edges
  always @(posedge clk) begin : core_stability
    logic [1064:0] early;
    #(period_ns * 0.25);
    early = {req_ready, upd_ready, ret_valid, ret_mask, ret_tag, ret_data};
    #(period_ns * 0.5);
    if (reset_seen && low_run == 0 && early != {req_ready, upd_ready, ret_valid, ret_mask, ret_tag, ret_data})
      model.fail("a core output changed between clock edges (it depends on an input, not on registers only)");
  end

  // request driver

  typedef struct packed {
    logic [351:0] index;
    logic [31:0] mask;
    logic [5:0] tag;
    int gap;
  } request_item;

  request_item request_plan [$];
  bit request_offered = 0;
  int request_waited = 0;
  bit request_chaos = 0;
  bit request_flush = 0;
  int next_tag = 0;

  always @(negedge clk) begin : request_driver
    if (request_offered && request_taken) begin
      void'(request_plan.pop_front());
      request_offered = 0;
    end
    request_taken = 0;
    if (request_flush) begin
      request_plan.delete();
      request_offered = 0;
      request_waited = 0;
      request_flush = 0;
    end
    req_valid = 0;
    req_index = {11{random.next()}};
    req_mask = random.next();
    req_tag = random.next();
    if (request_plan.size() > 0 && !request_offered) begin
      if (request_waited < request_plan[0].gap) begin
        request_waited++;
      end else begin
        request_offered = 1;
        request_waited = 0;
      end
    end
    if (request_offered) begin
      if (req_ready || !request_chaos || random.chance(40)) begin
        req_valid = 1;
        req_index = request_plan[0].index;
        req_mask = request_plan[0].mask;
        req_tag = request_plan[0].tag;
      end else if (random.chance(50)) begin
        req_valid = 1;
      end
    end
  end

  // update driver

  typedef struct packed {
    logic [8:0] line;
    logic [127:0] data;
    int gap;
  } update_item;

  update_item update_plan [$];
  bit update_offered = 0;
  int update_waited = 0;
  bit update_chaos = 0;
  bit update_flush = 0;

  always @(negedge clk) begin : update_driver
    if (update_offered && update_taken) begin
      void'(update_plan.pop_front());
      update_offered = 0;
    end
    update_taken = 0;
    if (update_flush) begin
      update_plan.delete();
      update_offered = 0;
      update_waited = 0;
      update_flush = 0;
    end
    upd_valid = 0;
    upd_addr = random.next();
    upd_data = random.line_value();
    if (update_plan.size() > 0 && !update_offered) begin
      if (update_waited < update_plan[0].gap) begin
        update_waited++;
      end else begin
        update_offered = 1;
        update_waited = 0;
      end
    end
    if (update_offered) begin
      if (upd_ready || !update_chaos || random.chance(40)) begin
        upd_valid = 1;
        upd_addr = update_plan[0].line;
        upd_data = update_plan[0].data;
      end else if (random.chance(50)) begin
        upd_valid = 1;
      end
    end
  end

  // ring driver

  typedef struct packed {
    logic [47:0] flit;
    int gap;
    int id;
  } ring_item;

  ring_item ring_plan [$];
  int ring_waited = 0;
  int ring_in_id = 0;
  int ring_next_id = 1;
  bit [31:0] ring_reply [int];
  bit ring_lost [int];
  realtime ring_arrival [int];
  bit ring_release = 0;

  // ring_release raises ring_rst_n together with the next flit
  always @(negedge ring_clk) begin : ring_driver
    if (ring_release) begin
      ring_rst_n = 1;
      ring_release = 0;
    end
    ring_in_valid = 0;
    ring_in_id = 0;
    ring_in_data = {random.next(), random.next()};
    if (ring_plan.size() > 0) begin
      if (ring_waited < ring_plan[0].gap) begin
        ring_waited++;
      end else begin
        ring_in_valid = 1;
        ring_in_data = ring_plan[0].flit;
        ring_in_id = ring_plan[0].id;
        void'(ring_plan.pop_front());
        ring_waited = 0;
      end
    end
  end

  // ring monitor

  int ring_low_run = 0;
  realtime ring_rise_time = 0;
  bit ring_reset_seen = 0;
  bit expect_valid = 0;
  bit [47:0] expect_flit = 0;
  bit expect_status_read = 0;
  realtime expect_time = 0;
  int expect_id = 0;
  bit expect_reply = 0;
  int ring_flits_out = 0;
  int ring_flits_in = 0;
  int ring_replies = 0;

  task automatic ring_control_change(bit [2:0] old_control, bit [2:0] new_control, realtime change_time);
    if (!old_control[1] && new_control[1])
      model.hold_set(core_edge + ring_to_core + 6);
    if (old_control[1] && !new_control[1])
      model.hold_clear(core_edge + ring_to_core + 6);
    if (!old_control[2] && new_control[2])
      model.status_clear_set();
    if (old_control[2] && !new_control[2])
      model.status_clear_release(change_time + 4 * period_ns);
  endtask

  task automatic check_ring_output();
    if (!expect_valid) begin
      if (ring_out_valid)
        model.fail($sformatf("ring_out_valid high with no flit due (data %h)", ring_out_data));
      else if (ring_out_data != 0)
        model.fail($sformatf("ring_out_data %h not zero while ring_out_valid is low", ring_out_data));
      return;
    end
    ring_flits_out++;
    if (expect_reply && ring_out_valid && ring_out_data[5:0] == 6'b100000)
      ring_replies++;
    if (!ring_out_valid) begin
      model.fail($sformatf("flit %h lost: ring_out_valid low", expect_flit));
    end else if (expect_status_read) begin
      if (ring_out_data[15:0] != expect_flit[15:0])
        model.fail($sformatf("reply %h, expected %h in bits 15:0", ring_out_data, expect_flit));
      else
        model.check_status(expect_flit[15:8], ring_out_data[47:16], expect_time);
    end else if (ring_out_data != expect_flit) begin
      model.fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_flit));
    end
    if (expect_id != 0)
      ring_reply[expect_id] = ring_out_data[47:16];
  endtask

  always @(posedge ring_clk) begin : ring_monitor
    bit [2:0] control_before;
    bit status_read;

    if (ring_reset_seen)
      check_ring_output();

    expect_valid = 0;
    expect_status_read = 0;
    expect_reply = 0;
    expect_id = 0;
    expect_time = $realtime;
    if (!ring_rst_n) begin
      if (ring_low_run == 0 && ring_reset_seen)
        ring_control_change(model.control, 0, $realtime);
      model.control = 0;
      ring_low_run++;
      ring_reset_seen = 1;
      if (ring_in_valid && ring_in_id != 0)
        ring_lost[ring_in_id] = 1;
    end else if (ring_reset_seen) begin
      if (ring_low_run > 0) begin
        model.ring_zero_until = $realtime + 14 * ring_period_ns;
        ring_rise_time = $realtime;
      end
      ring_low_run = 0;
      if (ring_in_valid) begin
        expect_valid = 1;
        expect_id = ring_in_id;
        ring_flits_in++;
        if (ring_in_id != 0)
          ring_arrival[ring_in_id] = $realtime;
        if (model.ring_is_access(ring_in_data)) begin
          expect_reply = 1;
          control_before = model.control;
          expect_flit = model.ring_reply(ring_in_data, status_read);
          expect_status_read = status_read;
          if (control_before != model.control)
            ring_control_change(control_before, model.control, $realtime);
          model.replies++;
        end else begin
          expect_flit = model.ring_forward(ring_in_data);
        end
      end
    end
  end

  always @(posedge ring_clk) begin : ring_stability
    logic [48:0] early;
    #(ring_period_ns * 0.25);
    early = {ring_out_valid, ring_out_data};
    #(ring_period_ns * 0.5);
    if (ring_reset_seen && early != {ring_out_valid, ring_out_data})
      model.fail("a ring output changed between ring clock edges");
  end

  // watchdog

  realtime watchdog_ns = 40000.0;

  initial begin : watchdog
    #(watchdog_ns);
    model.fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // common tasks

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition)
      model.fail(message);
  endtask

  function automatic bit [5:0] take_tag();
    next_tag = (next_tag + 1) % 64;
    return next_tag[5:0];
  endfunction

  function automatic request_item request_on(bit [8:0] lines [$], bit [31:0] mask, int gap);
    request_item item;
    int order [$];
    int pick;
    int lane;
    int position;
    item.mask = mask;
    item.tag = take_tag();
    item.gap = gap;
    item.index = {11{random.next()}};
    for (int lane_number = 0; lane_number < 32; lane_number++)
      if (mask[lane_number])
        order.push_back(lane_number);
    for (int k = order.size() - 1; k > 0; k--) begin
      pick = random.below(k + 1);
      position = order[k];
      order[k] = order[pick];
      order[pick] = position;
    end
    for (int k = 0; k < order.size(); k++) begin
      lane = order[k];
      if (k < lines.size())
        item.index[11 * lane +: 11] = {lines[k], 2'(random.below(4))};
      else
        item.index[11 * lane +: 11] = {lines[random.below(lines.size())], 2'(random.below(4))};
    end
    return item;
  endfunction

  // lane k on line lane_lines[k], lanes beyond masked off
  function automatic request_item request_exact(bit [8:0] lane_lines [$], int gap);
    request_item item;
    item.mask = 0;
    item.tag = take_tag();
    item.gap = gap;
    item.index = {11{random.next()}};
    for (int lane = 0; lane < lane_lines.size(); lane++) begin
      item.mask[lane] = 1;
      item.index[11 * lane +: 11] = {lane_lines[lane], 2'(random.below(4))};
    end
    return item;
  endfunction

  // two leaders in lanes 24 to 27 and two in 28 to 30, with one more in lane 3 when extra is set
  function automatic request_item request_rank_edge(bit [8:0] same [$], bit [8:0] other [$], bit extra);
    bit [8:0] lane_lines [$];
    for (int lane = 0; lane < 24; lane++)
      lane_lines.push_back(other[0]);
    if (extra)
      lane_lines[3] = same[4];
    lane_lines = {lane_lines, same[0], same[1], other[1], same[0], same[2], other[2], same[3]};
    return request_exact(lane_lines, 0);
  endfunction

  // leaders of one parity packed below a chosen lane, the rest mixed, repeated or masked off
  function automatic request_item request_leaders(bit [8:0] even_pool [$], bit [8:0] odd_pool [$]);
    request_item item;
    bit [8:0] lines [2][$];
    bit [8:0] line;
    int tested;
    int parity;
    int width;
    int density;
    int kind;
    int pick;
    int earlier;

    lines[0] = even_pool;
    lines[1] = odd_pool;
    tested = random.below(32);
    parity = random.below(2);
    width = 4 << random.below(3);
    density = 30 + random.below(60);
    item.mask = 0;
    item.tag = take_tag();
    item.gap = random.below(2);
    item.index = {11{random.next()}};

    for (int lane = 0; lane < 32; lane++) begin
      if (lane == tested || (lane < tested && lane > tested - width && random.chance(density)) || random.chance(10))
        kind = parity;
      else if (random.chance(40))
        kind = 1 - parity;
      else if (item.mask != 0 && random.chance(50))
        kind = 2;
      else
        kind = 3;

      if (kind == 3)
        continue;
      if (kind == 2) begin
        earlier = random.below(lane);
        while (!item.mask[earlier])
          earlier = random.below(lane);
        line = item.index[11 * earlier + 2 +: 9];
      end else begin
        pick = random.below(lines[kind].size());
        line = lines[kind][pick];
        lines[kind].delete(pick);
      end
      item.mask[lane] = 1;
      item.index[11 * lane +: 11] = {line, 2'(random.below(4))};
    end
    return item;
  endfunction

  function automatic void pick_lines(ref bit [8:0] lines [$], input int count, input int parity);
    bit [8:0] line;
    bit fresh;
    while (lines.size() < count) begin
      line = random.next();
      if (parity >= 0)
        line[0] = parity;
      fresh = 1;
      foreach (lines[k])
        if (lines[k] == line)
          fresh = 0;
      if (fresh)
        lines.push_back(line);
    end
  endfunction

  function automatic void pick_from(ref bit [8:0] chosen [$], input bit [8:0] pool [$], input int count);
    int start;
    start = random.below(pool.size());
    chosen.delete();
    for (int k = 0; k < count; k++)
      chosen.push_back(pool[(start + k * 7) % pool.size()]);
  endfunction

  function automatic cram_request request_at(int position);
    cram_request missing;
    if (position < model.requests.size())
      return model.requests[position];
    model.fail($sformatf("request %0d was never taken", position));
    missing = new();
    return missing;
  endfunction

  task automatic send_request(request_item item);
    request_plan.push_back(item);
  endtask

  task automatic send_update(bit [8:0] line, int gap);
    update_item item;
    item.line = line;
    item.data = random.line_value();
    item.gap = gap;
    update_plan.push_back(item);
  endtask

  task automatic wait_updates();
    int limit;
    limit = 0;
    while ((update_plan.size() > 0 || update_offered) && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 5000, "updates not taken");
    core_cycles(10);
  endtask

  task automatic wait_requests(int limit = 5000);
    int waited;
    waited = 0;
    while ((request_plan.size() > 0 || request_offered || model.outstanding.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("%0d requests still open after %0d cycles", model.outstanding.size(), limit));
    core_cycles(2);
  endtask

  task automatic wait_taken(int count);
    int limit;
    limit = 0;
    while (model.requests.size() < count && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 5000, "request not taken");
  endtask

  task automatic fill(bit [8:0] lines [$]);
    foreach (lines[k])
      send_update(lines[k], 0);
    wait_updates();
  endtask

  function automatic int ring_post(bit [1:0] op, bit [7:0] address, bit [31:0] data);
    ring_item item;
    item.flit = {data, address, 2'b00, op, 4'd0};
    item.gap = 0;
    item.id = ring_next_id;
    ring_next_id++;
    ring_plan.push_back(item);
    return item.id;
  endfunction

  task automatic ring_access(bit [1:0] op, bit [7:0] address, bit [31:0] data, output bit [31:0] reply);
    int id;
    int limit;
    id = ring_post(op, address, data);
    limit = 0;
    while (!ring_reply.exists(id) && !ring_lost.exists(id) && limit < 2000) begin
      @(posedge ring_clk);
      limit++;
    end
    check(limit < 2000, "ring access not answered");
    reply = ring_reply.exists(id) ? ring_reply[id] : 32'hdead_beef;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_access(0, address, random.next(), value);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data, output bit [31:0] reply);
    ring_access(1, address, data, reply);
  endtask

  task automatic wait_ring_idle();
    while (ring_plan.size() > 0)
      @(posedge ring_clk);
    ring_cycles(2);
  endtask

  function automatic ring_item passing_flit();
    ring_item item;
    item.flit = {random.next(), random.next()};
    item.gap = 0;
    item.id = 0;
    case (random.below(4))
      0, 1: begin
        item.flit[5:4] = random.below(2);
        if (item.flit[3:0] == 0)
          item.flit[3:0] = 1 + random.below(15);
      end
      2: item.flit[5:4] = 2;
      default: item.flit[5:4] = 3;
    endcase
    return item;
  endfunction

  bit ring_traffic = 0;
  int ring_traffic_reads = 0;

  // flits for other nodes, and status reads now and then
  task automatic ring_background(int read_percent);
    ring_item item;
    while (ring_traffic) begin
      if (ring_plan.size() < 2) begin
        item = passing_flit();
        if (random.chance(read_percent)) begin
          item.flit[5:0] = 0;
          item.flit[15:8] = 1 + random.below(5);
          ring_traffic_reads++;
        end
        ring_plan.push_back(item);
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic expect_status(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value != expected)
      model.fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // reset at start

  task automatic reset_all();
    rst_n = 0;
    ring_rst_n = 0;
    ring_cycles(10);
    @(negedge ring_clk);
    ring_rst_n = 1;
    core_cycles(4);
    @(negedge clk);
    rst_n = 1;
    core_cycles(4);
  endtask

  task automatic check_pass_spacing(cram_request request, int spacing, string what);
    for (int k = 1; k < request.beat_edges.size(); k++)
      if (request.beat_edges[k] - request.beat_edges[k - 1] != spacing)
        model.fail($sformatf("%s: request %0d beats %0d and %0d are %0d cycles apart, expected %0d", what,
                             request.id, k - 1, k, request.beat_edges[k] - request.beat_edges[k - 1], spacing));
  endtask

  // workload: two warps always queued, eight lines each, no updates

  task automatic run_workload();
    bit [8:0] even_pool [$];
    bit [8:0] odd_pool [$];
    bit [8:0] lines [$];
    bit [8:0] chosen [$];
    int first;
    int warps;
    longint latency;
    longint latency_max;
    real bytes_per_cycle;
    cram_request request;

    pick_lines(even_pool, 48, 0);
    pick_lines(odd_pool, 48, 1);
    lines = {even_pool, odd_pool};
    fill(lines);

    warps = 1100;
    first = model.requests.size();
    for (int k = 0; k < warps; k++) begin
      lines.delete();
      pick_from(chosen, even_pool, 4);
      lines = {lines, chosen};
      pick_from(chosen, odd_pool, 4);
      lines = {lines, chosen};
      send_request(request_on(lines, 32'hffff_ffff, 0));
    end
    wait_taken(first + 1);
    ready_watch = 1;
    wait_taken(first + warps);
    ready_watch = 0;
    wait_requests();

    latency_max = 0;
    for (int k = first; k < model.requests.size(); k++) begin
      request = request_at(k);
      latency = request.first_beat_edge - request.accept_edge;
      if (latency > latency_max)
        latency_max = latency;
      check(request.beats == 1, "a workload warp needed more than one pass");
    end
    check(model.beats_total == warps, "beat count differs from the warps sent");
    check(model.last_beat_edge - model.first_beat_edge + 1 == warps, "a cycle without a return beat in the workload");
    bytes_per_cycle = real'(model.bytes_total) / real'(model.last_beat_edge - model.first_beat_edge + 1);
    $display("FIGURE return_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // refill: single-pass warps, req_valid held high

  task automatic run_refill();
    bit [8:0] pool [$];
    bit [8:0] lines [$];
    bit [8:0] chosen [$];
    bit [8:0] even_pool [$];
    bit [8:0] odd_pool [$];
    bit [31:0] mask;
    int first;
    int warps;
    cram_request request;

    pick_lines(even_pool, 24, 0);
    pick_lines(odd_pool, 24, 1);
    pool = {even_pool, odd_pool};
    fill(pool);

    warps = 600;
    first = model.requests.size();
    for (int k = 0; k < warps; k++) begin
      lines.delete();
      pick_from(chosen, even_pool, random.below(5));
      lines = {lines, chosen};
      pick_from(chosen, odd_pool, random.below(5));
      lines = {lines, chosen};
      case (random.below(6))
        0: mask = 0;
        1: mask = 32'hffff_ffff;
        2: mask = 1 << random.below(32);
        default: mask = random.next() | random.next();
      endcase
      if (lines.size() == 0) begin
        lines.push_back(even_pool[0]);
        if (mask != 0)
          mask = 1;
      end
      send_request(request_on(lines, mask, 0));
    end
    wait_taken(first + 1);
    ready_watch = 1;
    core_cycles(8);
    return_watch = 1;
    wait_taken(first + warps);
    ready_watch = 0;
    core_cycles(5);
    return_watch = 0;
    wait_requests();

    for (int k = first; k < model.requests.size(); k++) begin
      request = request_at(k);
      check(request.beats == 1, $sformatf("refill warp %0d needed %0d beats", k, request.beats));
    end
    check(model.beats_total == warps, "beat count differs from the warps sent");
    check(model.last_beat_edge - model.first_beat_edge + 1 == warps, "a cycle without a return beat in the refill stream");
  endtask

  // random traffic

  task automatic run_random();
    bit [8:0] pool [$];
    bit [8:0] chosen [$];
    bit [31:0] mask;
    bit [31:0] reply;
    int line_count;
    int request_gap;
    int update_percent;
    int update_gap;
    bit [8:0] line;
    int parity_bias;
    request_item item;
    int lane;

    pick_lines(pool, 10, 0);
    pick_lines(pool, 22, 1);
    fill(pool);

    request_chaos = 1;
    update_chaos = 1;
    ring_traffic = 1;
    fork
      ring_background(30);
    join_none

    for (int phase = 0; phase < 12; phase++) begin
      request_gap = random.below(4);
      update_percent = phase == 0 ? 0 : random.below(100);
      update_gap = random.below(6);
      parity_bias = random.below(4);

      for (int k = 0; k < 80; k++) begin
        line_count = 1 + random.below(phase % 2 ? 12 : 6);
        pick_from(chosen, pool, line_count);
        case (random.below(8))
          0: mask = 0;
          1, 2: mask = 32'hffff_ffff;
          3: mask = 1 << random.below(32);
          4: mask = random.next() & random.next();
          default: mask = random.next() | random.next();
        endcase
        item = request_on(chosen, mask, random.chance(70) ? 0 : random.below(request_gap + 2));
        lane = random.below(32);
        if (random.chance(30) && mask[lane]) begin
          for (int copy = 0; copy < 32; copy++)
            if (random.chance(30))
              item.index[11 * copy +: 11] = item.index[11 * lane +: 11];
        end
        send_request(item);

        if (random.chance(update_percent)) begin
          line = pool[random.below(pool.size())];
          if (parity_bias == 1)
            line = pool[random.below(10)];
          if (parity_bias == 2)
            line = pool[10 + random.below(12)];
          send_update(line, random.chance(50) ? 0 : random.below(update_gap + 1));
        end
      end

      if (seed % 2 == 0 && phase == 3)
        ring_write(0, 1, reply);
      if (seed % 2 == 0 && (phase == 5 || phase == 9)) begin
        ring_write(0, 3, reply);
        ring_cycles(4);
        ring_write(0, 1, reply);
      end
      while (request_plan.size() > 20)
        @(posedge clk);
    end

    wait_updates();
    wait_requests();
    ring_traffic = 0;
    wait_ring_idle();
    request_chaos = 0;
    update_chaos = 0;
    ring_write(0, 0, reply);
    $display("random: %0d requests, %0d beats, %0d updates, %0d ring flits, %0d status reads",
             model.requests.size(), model.beats_total, model.update_line.size(), ring_flits_out, ring_traffic_reads);
  endtask

  // cases from the ordering models

  task automatic case_lone_update();
    cram_request request;
    int first;
    int updates_before;
    wait_updates();
    wait_requests();
    first = model.requests.size();
    updates_before = model.update_line.size();
    @(posedge clk);
    send_update(1, 0);
    send_request(request_exact({9'd0, 9'd0}, 0));
    wait_requests();
    wait_updates();
    request = request_at(first);
    check(model.update_edge[updates_before] == request.accept_edge, "lone update: update and request not taken together");
    check(request.beats == 1 && request.first_beat_edge - request.accept_edge == 7,
          $sformatf("lone update: beat %0d cycles after the request, expected 7", request.first_beat_edge - request.accept_edge));
  endtask

  task automatic case_first_beat_e7();
    cram_request older;
    cram_request younger;
    int first;
    wait_requests();
    first = model.requests.size();
    @(posedge clk);
    send_request(request_exact({9'd0, 9'd2, 9'd4, 9'd6, 9'd8}, 0));
    send_request(request_exact({9'd1, 9'd1}, 1));
    wait_requests();
    older = request_at(first);
    younger = request_at(first + 1);
    check(younger.accept_edge == older.accept_edge + 2, "first beat at E7: second request not taken two edges later");
    check(older.beats == 2, "first beat at E7: five even lines not served in two passes");
    check(younger.first_beat_edge - younger.accept_edge == 7,
          $sformatf("first beat at E7: younger request's first beat at E%0d", younger.first_beat_edge - younger.accept_edge));
  endtask

  task automatic case_replayed_beats();
    cram_request request;
    int first;
    wait_requests();
    first = model.requests.size();
    send_request(request_exact({9'd0, 9'd2, 9'd4, 9'd6, 9'd8, 9'd1}, 0));
    wait_requests();
    request = request_at(first);
    check(request.beats == 2, "replayed request: not two beats");
    if (request.beats == 2)
      check(request.beat_masks[0] == 32'h2f && request.beat_masks[1] == 32'h10,
            $sformatf("replayed request: beats %h and %h, expected 0000002f and 00000010",
                      request.beat_masks[0], request.beat_masks[1]));
  endtask

  task automatic case_same_edge_under_hold();
    cram_request request;
    bit [31:0] reply;
    int first;
    int updates_before;
    longint clear_edge;
    wait_updates();
    wait_requests();
    ring_write(0, 2, reply);
    while (!model.hold_active)
      @(posedge clk);
    first = model.requests.size();
    updates_before = model.update_line.size();
    @(posedge clk);
    send_update(0, 0);
    send_request(request_exact({9'd0, 9'd0}, 0));
    core_cycles(12);
    request = request_at(first);
    check(model.update_edge[updates_before] == request.accept_edge, "same-edge update under hold: not taken together");
    check(request.beats == 0, "same-edge update under hold: request served before the hold cleared");
    clear_edge = core_edge;
    ring_write(0, 0, reply);
    wait_requests();
    check(request.beats == 1 && request.first_beat_edge > clear_edge, "same-edge update under hold: not one beat after the hold cleared");
  endtask

  task automatic case_even_stream();
    cram_request first_waiting;
    cram_request second_waiting;
    int first;
    int updates_before;
    longint stream_end;
    wait_updates();
    wait_requests();
    first = model.requests.size();
    updates_before = model.update_line.size();
    @(posedge clk);
    for (int k = 0; k < 21; k++)
      send_update(0, 0);
    send_request(request_exact({9'd0, 9'd0}, 0));
    send_request(request_exact({9'd0, 9'd0}, 0));
    while (update_plan.size() > 0 || update_offered) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (!upd_ready)
        model.fail("even stream: upd_ready low during a stream of one update per cycle");
      if (model.requests.size() == first + 2 && last_update_taken_edge == core_edge && req_ready)
        model.fail("even stream: req_ready high with both starved requests queued");
    end
    stream_end = last_update_taken_edge;
    wait_requests();
    first_waiting = request_at(first);
    second_waiting = request_at(first + 1);
    check(first_waiting.accept_edge == model.update_edge[updates_before], "even stream: first request not taken with the first update");
    check(second_waiting.accept_edge == first_waiting.accept_edge + 1, "even stream: second request not taken on the next edge");
    check(first_waiting.beats == 1 && first_waiting.first_beat_edge - 4 > stream_end, "even stream: first request granted during the stream");
    check(second_waiting.beats == 1 && second_waiting.first_beat_edge - 4 > stream_end, "even stream: second request granted during the stream");
  endtask

  // ordering: transfers that meet

  task automatic run_ordering();
    bit [8:0] pool [$];
    bit [8:0] lines [$];
    request_item item;
    request_item other;
    cram_request request;
    cram_request younger;
    int first;
    int updates_before;

    pick_lines(pool, 6, 0);
    pick_lines(pool, 16, 1);
    fill(pool);
    fill({9'd0, 9'd1, 9'd2, 9'd4, 9'd6, 9'd8});
    case_lone_update();
    case_first_beat_e7();

    // update and request on one edge
    lines = {pool[0]};
    first = model.requests.size();
    updates_before = model.update_line.size();
    @(posedge clk);
    send_update(pool[0], 0);
    send_request(request_on(lines, 32'hffff_ffff, 0));
    wait_requests();
    request = request_at(first);
    check(model.update_edge[updates_before] == request.accept_edge, "update and request not taken on one edge");
    check(request.floor[0] == model.buffer[pool[0]].data.size() - 1, "request on the update's edge does not need its version");

    // older update, same line, one cycle apart
    lines = {pool[6]};
    first = model.requests.size();
    @(posedge clk);
    send_update(pool[6], 0);
    send_request(request_on(lines, 32'hffff_ffff, 1));
    wait_requests();
    request = request_at(first);
    check(request.accept_edge == last_update_taken_edge + 1, "request not taken one edge after the update");

    // younger update, same line: either version
    lines = {pool[1]};
    @(posedge clk);
    send_request(request_on(lines, 32'hffff_ffff, 0));
    send_update(pool[1], 1);
    wait_requests();

    // two updates to one line, reads between and after
    lines = {pool[7]};
    @(posedge clk);
    send_update(pool[7], 0);
    send_update(pool[7], 0);
    send_update(pool[7], 0);
    send_request(request_on(lines, 32'hffff_ffff, 1));
    send_request(request_on(lines, 32'hffff_ffff, 0));
    send_request(request_on(lines, 32'hffff_ffff, 0));
    wait_requests();
    wait_updates();
    first = model.requests.size();
    send_request(request_on(lines, 32'hffff_ffff, 0));
    wait_requests();
    request = request_at(first);
    check(request.floor[0] == model.buffer[pool[7]].data.size() - 1, "read after two updates not held to the younger");

    // update stream on one line with a request in every cycle
    @(posedge clk);
    for (int k = 0; k < 12; k++) begin
      send_update(pool[2], 0);
      send_request(request_on({pool[2], pool[8]}, random.next(), 0));
    end
    wait_requests();
    wait_updates();

    // two lanes on one word, all lanes on one line
    item = request_on({pool[3]}, 32'hffff_ffff, 0);
    for (int lane = 1; lane < 32; lane++)
      item.index[11 * lane +: 11] = item.index[10:0];
    first = model.requests.size();
    send_request(item);
    send_request(request_on({pool[3]}, 32'hffff_ffff, 0));
    send_request(request_on({pool[3], pool[9]}, 32'h8000_0001, 0));
    wait_requests();
    for (int k = first; k < first + 3; k++) begin
      request = request_at(k);
      check(request.beats == 1, "lanes on one line took more than one pass");
    end

    // lanes on more than four lines of one parity
    first = model.requests.size();
    send_request(request_on({pool[0], pool[1], pool[2], pool[3], pool[4], pool[5]}, 32'hffff_ffff, 0));
    send_request(request_on({pool[6], pool[7], pool[8], pool[9], pool[10], pool[11], pool[12], pool[13], pool[14]},
                            32'hffff_ffff, 0));
    wait_requests();
    request = request_at(first);
    younger = request_at(first + 1);
    check(request.beats == 2 && younger.beats == 3, "replay pass count");

    // two queued requests with one tag
    item = request_on({pool[0], pool[6]}, 32'h0000_ffff, 0);
    other = request_on({pool[1], pool[7]}, 32'hffff_0000, 0);
    other.tag = item.tag;
    first = model.requests.size();
    send_request(item);
    send_request(other);
    wait_requests();
    request = request_at(first);
    younger = request_at(first + 1);
    check(request.done && younger.done, "requests sharing a tag not both served");

    // tags reused back to back
    item = request_on(pool, 32'h0000_ffff, 0);
    other = request_on(pool, 32'hffff_0000, 0);
    other.tag = item.tag;
    send_request(item);
    send_request(other);
    send_request(item);
    wait_requests();
  endtask

  // replay: several passes, slots falling idle, empty masks

  task automatic run_replay();
    bit [8:0] even_pool [$];
    bit [8:0] odd_pool [$];
    bit [8:0] lines [$];
    request_item item;
    request_item other;
    cram_request first_request;
    cram_request second_request;
    int first;

    pick_lines(even_pool, 36, 0);
    pick_lines(odd_pool, 36, 1);
    fill({even_pool, odd_pool});
    fill({9'd0, 9'd1, 9'd2, 9'd4, 9'd6, 9'd8});
    case_replayed_beats();

    // lone warp, eight passes of four lanes
    item = request_on(even_pool[0:31], 32'hffff_ffff, 0);
    for (int lane = 0; lane < 32; lane++)
      item.index[11 * lane +: 11] = {even_pool[lane], 2'(random.below(4))};
    first = model.requests.size();
    send_request(item);
    wait_requests();
    first_request = request_at(first);
    check(first_request.beats == 8, "lone warp on 32 even lines did not take eight passes");
    check(first_request.first_beat_edge - first_request.accept_edge == 6, "lone warp: first beat not at E6");
    check_pass_spacing(first_request, 2, "lone warp");

    // two long warps queued: passes alternate, one per cycle
    other = item;
    other.tag = take_tag();
    for (int lane = 0; lane < 32; lane++)
      other.index[11 * lane +: 11] = {odd_pool[lane], 2'(random.below(4))};
    first = model.requests.size();
    send_request(item);
    send_request(other);
    wait_requests();
    first_request = request_at(first);
    second_request = request_at(first + 1);
    check(second_request.accept_edge == first_request.accept_edge + 1, "two warps not taken back to back");
    check_pass_spacing(first_request, 2, "first of two warps");
    check_pass_spacing(second_request, 2, "second of two warps");
    check(second_request.first_beat_edge == first_request.first_beat_edge + 1, "two warps: passes do not alternate");
    check(first_request.first_beat_edge - first_request.accept_edge <= 7, "first beat later than E7");
    check(second_request.first_beat_edge - second_request.accept_edge <= 7, "first beat later than E7");

    // lane 31 on even slot 3, then the next pass has one even line
    item = request_on(odd_pool[0:3], 32'hffff_ffff, 0);
    item.index[10:0] = {even_pool[0], 2'd1};
    item.index[21:11] = {even_pool[1], 2'd2};
    item.index[32:22] = {even_pool[2], 2'd3};
    item.index[11 * 31 +: 11] = {even_pool[3], 2'd0};
    other = request_on({even_pool[4], odd_pool[4], odd_pool[5]}, 32'h7fff_ffff, 0);
    send_request(item);
    send_request(other);
    other = request_on({even_pool[5]}, 32'h0000_0001, 0);
    send_request(other);
    wait_requests();

    // one request whose second pass has fewer lines per parity
    item = request_on({even_pool[6]}, 32'hffff_ffff, 0);
    for (int lane = 0; lane < 4; lane++) begin
      item.index[11 * lane +: 11] = {even_pool[7 + lane], 2'(lane)};
      item.index[11 * (lane + 4) +: 11] = {odd_pool[7 + lane], 2'(lane)};
    end
    item.index[11 * 8 +: 11] = {odd_pool[11], 2'd3};
    first = model.requests.size();
    send_request(item);
    wait_requests();
    first_request = request_at(first);
    check(first_request.beats == 2, "drop of lines per parity: pass count");

    // empty lane mask: alone, between full warps, back to back
    first = model.requests.size();
    send_request(request_on({even_pool[0]}, 0, 0));
    wait_requests();
    first_request = request_at(first);
    check(first_request.beats == 1, "empty mask: not exactly one beat");
    check(first_request.first_beat_edge - first_request.accept_edge == 6, "empty mask: beat not at E6");
    send_request(request_on(even_pool[0:7], 32'hffff_ffff, 0));
    send_request(request_on({even_pool[1]}, 0, 0));
    send_request(request_on({even_pool[1]}, 0, 0));
    send_request(request_on(odd_pool[0:11], 32'hffff_ffff, 0));
    send_request(request_on({even_pool[1]}, 0, 0));
    wait_requests();

    // leader ranks across the blocks of the rank count
    first = model.requests.size();
    send_request(request_rank_edge(odd_pool, even_pool, 0));
    send_request(request_rank_edge(odd_pool, even_pool, 1));
    send_request(request_rank_edge(even_pool, odd_pool, 0));
    send_request(request_rank_edge(even_pool, odd_pool, 1));
    wait_requests();
    for (int k = 0; k < 4; k++)
      check(request_at(first + k).beats == 1 + k % 2,
            $sformatf("leaders at lanes 24 to 30: request %0d took %0d beats, expected %0d", k, request_at(first + k).beats, 1 + k % 2));
    for (int k = 0; k < 300; k++)
      send_request(request_leaders(even_pool, odd_pool));
    wait_requests();

    // update issued in a pass: that parity is left out and replays
    lines = {even_pool[20:23], odd_pool[20:23]};
    first = model.requests.size();
    @(posedge clk);
    send_request(request_on(lines, 32'hffff_ffff, 0));
    send_update(odd_pool[30], 1);
    wait_requests();
    wait_updates();
    first_request = request_at(first);
    check(first_request.beats == 2, "odd update issued in the pass of a one-pass warp: expected two beats");
    if (first_request.beats == 2)
      check(first_request.beat_masks[0] == lanes_of_parity(first_request, 32'hffff_ffff, 0),
            "odd update in the pass: first beat does not carry exactly the even lanes");

    item = request_on(even_pool[0:31], 32'hffff_ffff, 0);
    for (int lane = 0; lane < 32; lane++)
      item.index[11 * lane +: 11] = {even_pool[lane], 2'(random.below(4))};
    first = model.requests.size();
    @(posedge clk);
    send_request(item);
    send_update(even_pool[33], 2);
    send_update(even_pool[34], 3);
    send_update(odd_pool[33], 1);
    send_update(even_pool[35], 1);
    wait_requests();
    wait_updates();
    first_request = request_at(first);
    check(first_request.beats == 8, "eight-pass warp with updates: beat count");
  endtask

  // stream of even updates: even lines starve until it pauses

  task automatic run_stream();
    bit [8:0] even_pool [$];
    bit [8:0] odd_pool [$];
    request_item item;
    cram_request starved;
    cram_request odd_only;
    cram_request mixed;
    int first;
    int updates_before;
    int stalled_cycles;
    longint stream_end;

    pick_lines(even_pool, 32, 0);
    pick_lines(odd_pool, 8, 1);
    fill({even_pool, odd_pool});
    fill({9'd0});
    case_even_stream();

    stalled_cycles = 0;
    updates_before = model.update_line.size();
    @(posedge clk);
    for (int k = 0; k < 90; k++)
      send_update(even_pool[random.below(32)], 0);
    while (model.update_line.size() < updates_before + 10) begin
      @(posedge clk);
      if (upd_valid && !upd_ready)
        stalled_cycles++;
    end

    item = request_on(even_pool, 32'hffff_ffff, 0);
    for (int lane = 0; lane < 32; lane++)
      item.index[11 * lane +: 11] = {even_pool[lane], 2'(random.below(4))};
    first = model.requests.size();
    send_request(item);
    send_request(request_on(odd_pool, 32'hffff_ffff, 0));
    send_request(request_on({even_pool[0:3], odd_pool[0:3]}, 32'hffff_ffff, 0));
    while (update_plan.size() > 0 || update_offered) begin
      @(posedge clk);
      if (upd_valid && !upd_ready)
        stalled_cycles++;
    end
    check(stalled_cycles == 0, $sformatf("upd_ready dropped %0d times in a stream of one update per cycle", stalled_cycles));
    wait_updates();
    stream_end = last_update_taken_edge;
    wait_requests(400);

    starved = request_at(first);
    odd_only = request_at(first + 1);
    mixed = request_at(first + 2);
    check(stream_end - starved.accept_edge > 50, "stream too short behind the even warp");
    for (int k = 0; k < starved.beat_edges.size(); k++)
      if (starved.beat_edges[k] - 4 >= starved.accept_edge + 12 && starved.beat_edges[k] - 4 <= stream_end)
        model.fail($sformatf("even warp granted at edge %0d during the even update stream", starved.beat_edges[k] - 4));
    check(starved.done && starved.done_edge > stream_end, "even warp completed during the even update stream");
    check(starved.done && starved.done_edge <= stream_end + 40, "even warp did not complete once the stream paused");
    check(odd_only.done && odd_only.done_edge < stream_end, "odd warp starved by an even update stream");
    for (int k = 0; k < mixed.beat_edges.size(); k++)
      if (mixed.beat_edges[k] - 4 >= mixed.accept_edge + 12 && mixed.beat_edges[k] - 4 <= stream_end &&
          lanes_of_parity(mixed, mixed.beat_masks[k], 0) != 0)
        model.fail($sformatf("mixed warp granted even lines at edge %0d during the even update stream", mixed.beat_edges[k] - 4));
    check(mixed.done && mixed.done_edge > stream_end, "mixed warp completed its even lanes during the stream");
  endtask

  // update hold through the ring

  task automatic run_hold();
    bit [8:0] even_pool [$];
    bit [8:0] odd_pool [$];
    request_item item;
    bit [31:0] reply;
    bit [31:0] status;
    cram_request early;
    cram_request first_held;
    cram_request second_held;
    int first;
    int updates_before;
    int stalled_cycles;

    pick_lines(even_pool, 32, 0);
    pick_lines(odd_pool, 8, 1);
    fill({even_pool, odd_pool});

    ring_write(0, 2, reply);
    check(reply == 2, $sformatf("CTRL write of UPDATE_HOLD answered %h", reply));
    while (!model.hold_active)
      @(posedge clk);

    // a request ahead of the updates runs on old data
    item = request_on(even_pool, 32'hffff_ffff, 0);
    for (int lane = 0; lane < 32; lane++)
      item.index[11 * lane +: 11] = {even_pool[lane], 2'(random.below(4))};
    first = model.requests.size();
    updates_before = model.update_line.size();
    send_request(item);
    wait_taken(first + 1);
    early = request_at(first);

    send_update(even_pool[0], 0);
    send_update(odd_pool[0], 0);
    send_update(even_pool[0], 0);
    send_update(even_pool[1], 0);
    send_update(odd_pool[1], 0);
    send_update(odd_pool[0], 0);
    core_cycles(8);
    send_request(request_on({even_pool[0], odd_pool[0], even_pool[1]}, 32'hffff_ffff, 0));
    send_request(request_on({even_pool[0], even_pool[1]}, 32'h00ff_ff00, 0));
    send_request(request_on({odd_pool[2]}, 32'h0000_0003, 0));

    stalled_cycles = 0;
    for (int k = 0; k < 60; k++) begin
      @(posedge clk);
      if (upd_valid && !upd_ready)
        stalled_cycles++;
    end
    check(model.update_line.size() == updates_before + 4,
          $sformatf("update queue under hold took %0d updates, expected 4", model.update_line.size() - updates_before));
    check(stalled_cycles >= 50, "upd_ready not held low with the update queue full");
    check(early.done, "request ahead of the held updates did not complete");
    check(model.requests.size() == first + 3, "requests behind held updates not queued as expected");
    first_held = request_at(first + 1);
    second_held = request_at(first + 2);
    check(first_held.beats == 0 && second_held.beats == 0, "request behind held updates was served");
    check(request_offered && !req_ready, "warp queue not full with two waiting requests");

    ring_read(1, status);
    ring_cycles(20);
    ring_read(1, status);
    check(status[2:0] == 3'b111, $sformatf("STATUS %h under hold: replay and both stall bits expected", status));

    ring_write(0, 0, reply);
    check(reply == 0, "CTRL write of zero answered non-zero");
    wait_updates();
    wait_requests();
    check(model.update_line.size() == updates_before + 6, "held updates not all taken after the hold cleared");
    check(first_held.done && second_held.done, "held requests not completed after the hold cleared");
    check(first_held.first_beat_edge < second_held.first_beat_edge, "older held request did not start first");

    fill({9'd0});
    case_same_edge_under_hold();
  endtask

  // core reset alone, in mid-traffic

  task automatic random_traffic(bit [8:0] pool [$], int requests, int update_percent);
    bit [8:0] chosen [$];
    for (int k = 0; k < requests; k++) begin
      pick_from(chosen, pool, 1 + random.below(10));
      send_request(request_on(chosen, random.next() | random.next(), random.below(3)));
      if (random.chance(update_percent))
        send_update(pool[random.below(pool.size())], random.below(3));
    end
  endtask

  task automatic run_core_reset();
    bit [8:0] pool [$];
    bit [31:0] value;
    bit [31:0] reply;
    int first;
    int updates_before;
    longint release_edge;
    cram_request request;

    pick_lines(pool, 12, 0);
    pick_lines(pool, 24, 1);
    fill(pool);

    ring_traffic = 1;
    fork
      ring_background(0);
    join_none

    random_traffic(pool, 120, 60);
    core_cycles(150);

    @(negedge clk);
    rst_n = 0;
    request_flush = 1;
    update_flush = 1;
    ring_cycles(6);
    ring_read(1, value);
    check(value == 32'h0000_8000, $sformatf("STATUS %h during core reset, expected 00008000", value));
    expect_status(2, 0, "WARPS during core reset");
    expect_status(3, 0, "PASSES during core reset");
    expect_status(4, 0, "UPDATES during core reset");

    // status reads in every ring cycle across the release
    for (int k = 0; k < 24; k++)
      void'(ring_post(0, 1 + k % 4, random.next()));
    ring_cycles(3);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    #(period_ns * 0.1);
    release_edge = rise_edge;
    check(rise_edge == core_edge, "reset release edge not seen");
    first = model.requests.size();
    updates_before = model.update_line.size();
    send_update(pool[3], 0);
    send_request(request_on({pool[3]}, 32'hffff_ffff, 0));
    wait_requests();
    request = request_at(first);
    check(request.accept_edge == release_edge + 1, "request offered in the first cycle after reset not taken on the next edge");
    check(model.update_edge[updates_before] == release_edge + 1, "update offered in the first cycle after reset not taken on the next edge");

    random_traffic(pool, 80, 50);
    wait_updates();
    wait_requests();

    // second reset with a full, held update queue and waiting requests
    ring_write(0, 2, reply);
    while (!model.hold_active)
      @(posedge clk);
    updates_before = model.update_line.size();
    first = model.requests.size();
    for (int k = 0; k < 6; k++)
      send_update(pool[k], 0);
    core_cycles(6);
    send_request(request_on(pool[0:5], 32'hffff_ffff, 0));
    send_request(request_on(pool[2:9], 32'hffff_ffff, 0));
    send_request(request_on(pool[0:1], 32'h0000_00ff, 0));
    core_cycles(30);
    check(model.update_line.size() == updates_before + 4 && model.requests.size() == first + 2,
          "update queue not full with two requests waiting before the second reset");
    @(negedge clk);
    rst_n = 0;
    request_flush = 1;
    update_flush = 1;
    core_cycles(12);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    #(period_ns * 0.1);
    release_edge = rise_edge;
    updates_before = model.update_line.size();
    first = model.requests.size();
    send_update(pool[10], 0);
    send_request(request_on({pool[10], pool[11]}, 32'hffff_ffff, 1));
    core_cycles(30);
    check(model.update_line.size() == updates_before + 1 && model.update_edge[updates_before] == release_edge + 1,
          "update offered in the first cycle after the second reset not taken on the next edge");
    request = request_at(first);
    check(request.beats == 0, "request behind an update held through the reset was served");
    ring_write(0, 0, reply);
    core_cycles(20);
    check(request.done, "request behind the held update not served once the hold cleared");
    random_traffic(pool, 40, 30);

    // reset of three ring cycles in mid-traffic, counters read in every ring cycle across it
    core_cycles(40);
    for (int k = 0; k < 16; k++)
      void'(ring_post(0, 2 + k % 3, random.next()));
    ring_cycles(2);
    @(negedge clk);
    rst_n = 0;
    request_flush = 1;
    update_flush = 1;
    core_cycles(30);
    @(negedge clk);
    rst_n = 1;
    random_traffic(pool, 20, 30);
    wait_updates();
    wait_requests();

    ring_traffic = 0;
    wait_ring_idle();
    ring_cycles(20);
    expect_status(2, model.counter_now[0], "WARPS after core reset");
    expect_status(3, model.counter_now[1], "PASSES after core reset");
    expect_status(4, model.counter_now[2], "UPDATES after core reset");
    ring_read(1, value);
    check(value[15] == 0, "CORE_RESET still set after the core reset");
  endtask

  // ring reset alone, in mid-traffic

  task automatic run_ring_reset();
    bit [8:0] pool [$];
    bit [31:0] reply;
    int first;
    int first_flit;
    int ids [$];
    int warps_before;
    longint clear_edge;
    cram_request waiting;

    pick_lines(pool, 12, 0);
    pick_lines(pool, 24, 1);
    fill(pool);

    ring_write(0, 3, reply);
    check(reply == 3, "CTRL write answered with another value");
    while (!model.hold_active)
      @(posedge clk);
    random_traffic(pool, 20, 0);
    wait_requests();
    first = model.requests.size();
    for (int k = 0; k < 4; k++)
      send_update(pool[k], 0);
    core_cycles(6);
    send_request(request_on(pool[0:3], 32'hffff_ffff, 0));
    random_traffic(pool, 40, 0);
    core_cycles(30);

    ring_traffic = 1;
    fork
      ring_background(20);
    join_none
    ring_cycles(8);

    // long ring reset with the core counting throughout
    @(negedge ring_clk);
    ring_rst_n = 0;
    @(posedge ring_clk);
    clear_edge = core_edge;
    warps_before = model.counter_now[0];
    random_traffic(pool, 90, 40);
    ring_cycles(9);
    ring_traffic = 0;
    while (ring_plan.size() > 0)
      @(posedge ring_clk);
    ring_cycles(20);
    check(model.counter_now[0] > warps_before + 20, "core not busy during the ring reset");

    // a flit on the first edge that samples ring_rst_n high, then one in every cycle
    first_flit = ring_post(0, 0, random.next());
    for (int k = 0; k < 15; k++)
      ids.push_back(ring_post(0, 2 + k % 3, random.next()));
    ids.push_back(ring_post(0, 1, random.next()));
    ring_release = 1;
    wait_ring_idle();
    ring_cycles(2);
    check(ring_arrival.exists(first_flit) && ring_arrival[first_flit] == ring_rise_time,
          "flit on the first edge that samples ring_rst_n high not taken");
    check(ring_reply.exists(first_flit) && ring_reply[first_flit] == 0, "CTRL not cleared by ring_rst_n");
    foreach (ids[k])
      check(ring_reply.exists(ids[k]), "status read after the ring reset not answered");
    ring_write(0, 1, reply);
    ring_read(0, reply);
    check(reply == 1, "CTRL write after ring reset lost");

    wait_requests();
    waiting = request_at(first);
    check(waiting.done && waiting.first_beat_edge <= clear_edge + 24, "held request not released within 4 core cycles of the ring reset");
    random_traffic(pool, 60, 40);
    wait_updates();
    wait_requests();
    ring_cycles(20);
    expect_status(2, model.counter_now[0], "WARPS after ring reset");
    expect_status(3, model.counter_now[1], "PASSES after ring reset");
    expect_status(4, model.counter_now[2], "UPDATES after ring reset");

    // ring resets released together with STATUS reads, with the core out of reset and in reset
    case_release_reads(pool);
  endtask

  // STATUS read taken on the edge that releases ring_rst_n, with the core out of reset and in reset

  // a ring reset of 8 ring edges, released together with a STATUS read and a second one a ring
  // cycle behind it; both replies carry expected in the bits of mask, and the first is taken on the
  // release edge (the ring monitor checks the other bits against the model as for every read)
  task automatic ring_release_read(bit [31:0] expected, bit [31:0] mask, string what);
    int first_read;
    int second_read;
    ring_traffic = 0;
    wait_ring_idle();
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_cycles(8);
    first_read = ring_post(0, 1, 0);
    second_read = ring_post(0, 1, 0);
    ring_release = 1;
    wait_ring_idle();
    check(ring_arrival.exists(first_read) && ring_arrival[first_read] == ring_rise_time,
          $sformatf("%s: STATUS read on the edge that releases ring_rst_n not taken on that edge", what));
    check(ring_reply.exists(first_read) && (ring_reply[first_read] & mask) == expected,
          $sformatf("%s: STATUS read on the release edge reads %h, expected %h", what,
                    ring_reply.exists(first_read) ? ring_reply[first_read] : 32'hdead_beef, expected));
    check(ring_reply.exists(second_read) && (ring_reply[second_read] & mask) == expected,
          $sformatf("%s: STATUS read a ring cycle after the release reads %h, expected %h", what,
                    ring_reply.exists(second_read) ? ring_reply[second_read] : 32'hdead_beef, expected));
  endtask

  // the case of +test=ring_release, also run at the end of +test=ring_reset
  task automatic case_release_reads(bit [8:0] pool [$]);
    bit [31:0] value;

    // core out of reset: CORE_RESET clear, and the ring-side copy zero until its first refresh
    ring_release_read(32'h0000_0000, 32'h0000_8000, "rst_n high");

    // core in reset from 6 ring cycles before the ring reset to the end of the case
    @(negedge clk);
    rst_n = 0;
    request_flush = 1;
    update_flush = 1;
    core_cycles(60);
    ring_release_read(32'h0000_8000, 32'hffff_ffff, "rst_n low");
    ring_read(1, value);
    check(value == 32'h0000_8000, $sformatf("STATUS %h later in the core reset, expected 00008000", value));

    @(negedge clk);
    rst_n = 1;
    core_cycles(4);
    random_traffic(pool, 20, 30);
    wait_updates();
    wait_requests();
    ring_cycles(20);
    ring_read(1, value);
    check(value[15] == 0, "CORE_RESET still set after the core reset");
  endtask

  task automatic run_ring_release();
    bit [8:0] pool [$];

    pick_lines(pool, 8, 0);
    pick_lines(pool, 8, 1);
    fill(pool);
    random_traffic(pool, 20, 30);
    wait_updates();
    wait_requests();
    case_release_reads(pool);
  endtask

  // counters across their top bits

  event counter_preload;
  bit [31:0] preload_value = 0;
  bit preload_done = 0;

  // counter_carry_tb answers counter_preload by writing the three counters
  task automatic preload_counters(bit [31:0] value);
    @(negedge clk);
    preload_value = value;
    preload_done = 0;
    -> counter_preload;
    #(period_ns * 0.1);
    check(preload_done, "counters not preloaded: this test runs only under counter_carry_tb");
    for (int counter = 0; counter < 3; counter++) begin
      model.counter_now[counter] = value;
      model.history[counter].add($realtime, value);
    end
  endtask

  // one request of one pass and one update each
  task automatic counter_events(bit [8:0] pool [$], int count);
    for (int k = 0; k < count; k++) begin
      send_request(request_exact({pool[k]}, 0));
      send_update(pool[k + 1], 0);
    end
    wait_updates();
    wait_requests();
  endtask

  // the model counts without bound, the registers modulo 2^32
  task automatic expect_counters(bit [31:0] expected, string what);
    for (int counter = 0; counter < 3; counter++) begin
      if (model.counter_now[counter] >= 64'h1_0000_0000) begin
        model.counter_now[counter] -= 64'h1_0000_0000;
        model.history[counter].add($realtime, model.counter_now[counter]);
      end
      check(model.counter_now[counter] == expected,
            $sformatf("counter model at %0d, expected %h %s", model.counter_now[counter], expected, what));
    end
    ring_cycles(20);
    expect_status(2, expected, {"WARPS ", what});
    expect_status(3, expected, {"PASSES ", what});
    expect_status(4, expected, {"UPDATES ", what});
  endtask

  task automatic run_counter_carry();
    bit [8:0] pool [$];
    pick_lines(pool, 4, -1);
    fill(pool);
    wait_requests();

    preload_counters(32'h7fff_fffe);
    counter_events(pool, 1);
    expect_counters(32'h7fff_ffff, "one event below the carry into bit 31");
    counter_events(pool, 2);
    expect_counters(32'h8000_0001, "after the carry into bit 31");

    preload_counters(32'hffff_fffe);
    counter_events(pool, 1);
    expect_counters(32'hffff_ffff, "at all ones");
    counter_events(pool, 2);
    expect_counters(32'h0000_0001, "after the wrap to zero");
  endtask

  // ring registers and forwarding

  task automatic run_ring();
    bit [8:0] pool [$];
    bit [31:0] reply;
    ring_item item;
    int accesses;
    int id;
    int first;
    int updates_before;
    int flits_in;
    int flits_out;
    int replies;
    realtime accept_time;

    pick_lines(pool, 8, 0);
    pick_lines(pool, 16, 1);
    fill(pool);
    ring_cycles(20);

    // registers at rest
    expect_status(0, 0, "CTRL after reset");
    expect_status(1, 0, "STATUS at rest");
    expect_status(2, 0, "WARPS at rest");
    expect_status(3, 0, "PASSES at rest");
    expect_status(4, pool.size(), "UPDATES after the fill");
    expect_status(5, 0, "unknown address");
    expect_status(8'hff, 0, "unknown address");

    // control bits, spare bits ignore writes
    ring_write(0, 32'hffff_fff9, reply);
    check(reply == 1, $sformatf("CTRL write of fffffff9 answered %h", reply));
    expect_status(0, 1, "CTRL after write");

    // traffic with GATE_ON, replays and request stalls
    random_traffic(pool, 40, 0);
    wait_requests();
    ring_write(0, 0, reply);
    random_traffic(pool, 20, 0);
    wait_requests();

    // update stall through a held queue
    ring_write(0, 2, reply);
    while (!model.hold_active)
      @(posedge clk);
    for (int k = 0; k < 6; k++)
      send_update(pool[k], 0);
    core_cycles(30);
    ring_write(0, 0, reply);
    wait_updates();
    core_cycles(20);
    ring_cycles(20);

    expect_status(1, 32'h0000_0007, "STATUS after replay and stalls");
    expect_status(2, model.counter_now[0], "WARPS");
    expect_status(3, model.counter_now[1], "PASSES");
    expect_status(4, model.counter_now[2], "UPDATES");
    check(model.counter_now[0] == 60 && model.counter_now[2] == pool.size() + 6, "counter model out of step");

    // writes to read-only and unknown addresses
    ring_write(1, 32'hffff_ffff, reply);
    check(reply == 7, "write to STATUS not answered with its value");
    ring_write(2, 32'h1234_5678, reply);
    check(reply == model.counter_now[0], "write to WARPS not answered with its value");
    ring_write(9, 32'hffff_ffff, reply);
    check(reply == 0, "write to an unknown address answered non-zero");
    expect_status(1, 32'h0000_0007, "STATUS after a write");
    expect_status(2, model.counter_now[0], "WARPS after a write");
    expect_status(9, 0, "unknown address after a write");

    // STATUS_CLEAR holds counters and sticky bits at zero
    ring_write(0, 4, reply);
    check(reply == 4, "CTRL write of STATUS_CLEAR");
    ring_cycles(20);
    expect_status(1, 0, "STATUS under STATUS_CLEAR");
    expect_status(2, 0, "WARPS under STATUS_CLEAR");
    expect_status(4, 0, "UPDATES under STATUS_CLEAR");
    random_traffic(pool, 10, 30);
    wait_updates();
    wait_requests();
    ring_cycles(20);
    expect_status(2, 0, "WARPS under STATUS_CLEAR with traffic");
    expect_status(3, 0, "PASSES under STATUS_CLEAR with traffic");
    expect_status(1, 0, "STATUS under STATUS_CLEAR with traffic");

    // a request and an update on the first core edge 4 cycles after the reply
    id = ring_post(1, 0, 0);
    while (!ring_arrival.exists(id))
      @(posedge clk);
    while ($realtime < ring_arrival[id] + 3 * period_ns)
      @(posedge clk);
    first = model.requests.size();
    updates_before = model.update_line.size();
    send_request(request_on({pool[0]}, 32'hffff_ffff, 0));
    send_update(pool[1], 0);
    random_traffic(pool, 14, 40);
    wait_updates();
    wait_requests();
    accept_time = (request_at(first).accept_edge - 0.5) * period_ns;
    check(accept_time >= ring_arrival[id] + 4 * period_ns && accept_time < ring_arrival[id] + 5 * period_ns &&
          model.update_edge[updates_before] == request_at(first).accept_edge,
          "request and update after STATUS_CLEAR not taken on the first edge 4 core cycles after the reply");
    ring_cycles(20);
    expect_status(2, 15, "WARPS counted from STATUS_CLEAR");
    expect_status(3, model.counter_now[1], "PASSES counted from STATUS_CLEAR");
    expect_status(4, model.counter_now[2], "UPDATES counted from STATUS_CLEAR");

    // a flit in every ring cycle: accesses to this node between flits for later nodes, then back to back
    accesses = 0;
    flits_in = ring_flits_in;
    flits_out = ring_flits_out;
    replies = ring_replies;
    for (int k = 0; k < 120; k++) begin
      item = passing_flit();
      if (k < 40 && k % 2 == 1) begin
        item.flit[5:4] = random.below(2);
        item.flit[3:0] = 1 + random.below(15);
      end
      if ((k < 40 && k % 2 == 0) || (k >= 40 && k < 60) || (k >= 60 && k % 3 == 0)) begin
        item.flit[3:0] = 0;
        item.flit[5:4] = random.below(2);
        item.flit[7:6] = random.next();
        item.flit[15:8] = random.chance(80) ? random.below(6) : random.next();
        if (item.flit[15:8] == 0 && item.flit[5:4] == 1)
          item.flit[18:16] = random.next() & 1;
        accesses++;
      end
      ring_plan.push_back(item);
    end
    random_traffic(pool, 30, 30);
    wait_ring_idle();
    ring_cycles(2);
    check(ring_flits_in - flits_in == 120 && ring_flits_out - flits_out == 120,
          $sformatf("ring train: %0d flits in and %0d out, expected 120", ring_flits_in - flits_in, ring_flits_out - flits_out));
    check(ring_replies - replies == accesses,
          $sformatf("ring train: %0d replies to %0d accesses", ring_replies - replies, accesses));
    wait_updates();
    wait_requests();
    ring_write(0, 0, reply);
    ring_cycles(20);
    expect_status(2, model.counter_now[0], "WARPS at the end");
  endtask

  // main

  initial begin : main
    #(0.01);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 7919 * test_name.len());
    $display("cram_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    reset_all();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "ordering": run_ordering();
      "replay": run_replay();
      "stream": run_stream();
      "hold": run_hold();
      "core_reset": run_core_reset();
      "counter_carry": run_counter_carry();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "ring_release": run_ring_release();
      "refill": run_refill();
      default: model.fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_requests();
    core_cycles(20);
    check(model.outstanding.size() == 0, "requests left without their beats");

    // counters at the end of every run
    ring_traffic = 0;
    wait_ring_idle();
    ring_cycles(20);
    expect_status(2, model.counter_now[0], "WARPS at the end of the run");
    expect_status(3, model.counter_now[1], "PASSES at the end of the run");
    expect_status(4, model.counter_now[2], "UPDATES at the end of the run");
    $display("%s: %0d requests, %0d beats (%0d with a parity left out), %0d updates, latency checked on %0d (largest %0d), %0d cycles, %0d errors",
             test_name, model.requests.size(), model.beats_total, model.left_out_beats, model.update_line.size(),
             model.latency_checked, model.latency_max, core_edge, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
