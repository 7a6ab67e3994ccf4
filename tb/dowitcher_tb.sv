// Dowitcher-CE top-level testbench

module dowitcher_tb;

  import dowitcher_model_pkg::*;
  import dowitcher_tb_pkg::*;

  // The default size of the top, which the bench never overrides. A record of a cell beyond it fails the run.
  localparam int CELLS = 2;
  localparam int SLOT_CHIPS = 864;
  localparam longint SLOT_TIME = 110592;
  localparam longint TRACK_MARGIN = 512;
  localparam real RESET_MIN_NS = 200.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int MAX_FAILS = 12;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] s_chip_tdata;
  logic [1:0]  s_chip_tid;
  logic        s_chip_tuser;
  logic        s_chip_tvalid;
  logic [31:0] m_chip_tdata;
  logic [1:0]  m_chip_tid;
  logic        m_chip_tuser;
  logic        m_chip_tvalid;
  logic [63:0] s_rec_tdata;
  logic        s_rec_tlast;
  logic        s_rec_tvalid;
  logic        s_rec_tready;
  logic [63:0] m_rec_tdata;
  logic        m_rec_tlast;
  logic        m_rec_tvalid;
  logic        m_rec_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dowitcher dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .s_chip_tdata   (s_chip_tdata),
    .s_chip_tid     (s_chip_tid),
    .s_chip_tuser   (s_chip_tuser),
    .s_chip_tvalid  (s_chip_tvalid),
    .m_chip_tdata   (m_chip_tdata),
    .m_chip_tid     (m_chip_tid),
    .m_chip_tuser   (m_chip_tuser),
    .m_chip_tvalid  (m_chip_tvalid),
    .s_rec_tdata    (s_rec_tdata),
    .s_rec_tlast    (s_rec_tlast),
    .s_rec_tvalid   (s_rec_tvalid),
    .s_rec_tready   (s_rec_tready),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tlast    (m_rec_tlast),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (m_rec_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period_ns;
  real ring_phase_ns;
  bench_random traffic;
  bench_random signal;
  slot_source source;

  // Failures and progress
  int fail_count;
  longint cycle_limit;
  bit checks_on;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= MAX_FAILS)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, core_cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // Clock and reset bookkeeping

  longint core_cycle;
  int core_release_edges;
  bit core_edge_active;
  bit core_reset_dip;
  realtime core_reset_fall_time;
  realtime core_reset_rise_time;

  longint ring_cycle;
  int ring_release_edges;
  bit ring_edge_active;
  bit ring_reset_dip;
  realtime ring_reset_fall_time;
  realtime ring_reset_rise_time;

  // An edge is active when the synchronized reset has been released before it
  bit bench_ready = 1'b0;

  always @(posedge clk_core) begin
    if (bench_ready)
      core_edge();
  end

  function automatic void core_edge();
    core_cycle++;
    core_edge_active = rst_core_n && core_release_edges >= 2;
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < 3)
      core_release_edges++;
    if (cycle_limit > 0 && core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  endfunction

  always @(posedge clk_ring) begin
    if (bench_ready)
      ring_edge();
  end

  function automatic void ring_edge();
    ring_cycle++;
    ring_edge_active = rst_ring_n && ring_release_edges >= 2;
    if (!rst_ring_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 3)
      ring_release_edges++;
  endfunction

  // Configuration model

  register_image_t staged_image;
  register_image_t committed_image;
  bit commit_pending;
  int carrier_select;

  function automatic void config_reset();
    reset_image(staged_image);
    reset_image(committed_image);
    commit_pending = 0;
    carrier_select = 0;
  endfunction

  function automatic void config_write(int address, bit [7:0] data);
    if (address == ADDRESS_COMMIT) begin
      commit_pending = 1;
    end else if (address == ADDRESS_CARRIER) begin
      if (int'(data[1:0]) != carrier_select) begin
        carrier_select = int'(data[1:0]);
        page_filling = 0;
      end
    end else if (staged_address(address, CELLS)) begin
      staged_image[address] = data;
      commit_pending = 0;
    end
  endfunction

  // Ring driver

  typedef struct {
    int gap;
    longint at_ring;
    bit [7:0] bytes [3];
    int length;
    int id;
  } ring_frame_t;

  typedef struct {
    realtime due;
    realtime first_byte;
    int id;
    int address;
    bit [7:0] data;
  } ring_write_t;

  localparam int FRAME_QUEUED = 0;
  localparam int FRAME_SENT = 1;
  localparam int FRAME_PERFORMED = 2;
  localparam int FRAME_DISCARDED = 3;
  localparam int FRAME_FORWARDED = 4;

  ring_frame_t ring_queue [$];
  ring_write_t ring_writes [$];
  int frame_state [int];
  int frame_next_id;
  int frames_taken;
  int frames_since_ring_reset;

  ring_frame_t ring_frame;
  bit ring_in_frame_busy;
  int ring_byte;
  int ring_gap_left;
  bit ring_need_gap;
  bit ring_frame_ok;
  realtime ring_frame_start;
  bit ring_last_driven;
  bit ring_driven_frame;
  bit [7:0] ring_driven_data;

  // Ring pass-through reference
  bit ring_in_reg_frame;
  bit [7:0] ring_in_reg_data;
  bit ring_out_reg_frame;
  bit [7:0] ring_out_reg_data;
  int ring_ref_index;
  bit ring_ref_prev_frame;
  int ring_bytes_checked;
  realtime ring_last_byte_time;

  // Frames taken while the core reset was near cannot be counted on
  function automatic bit core_quiet(realtime from_time, realtime to_time);
    if (!rst_core_n)
      return 0;
    if (core_reset_fall_time >= from_time - 1.0 && core_reset_fall_time <= to_time)
      return 0;
    if (core_reset_rise_time > from_time - 6.0 * RING_PERIOD_NS)
      return 0;
    return 1;
  endfunction

  always @(negedge clk_ring) begin
    if (bench_ready)
      ring_step();
  end

  function automatic void ring_step();
    bit dip;
    dip = ring_reset_dip || !rst_ring_n;
    ring_reset_dip = 0;

    // Step the reference to the edge just passed
    if (dip || !ring_edge_active) begin
      ring_in_reg_frame = 0;
      ring_out_reg_frame = 0;
      ring_ref_prev_frame = 0;
      ring_ref_index = 0;
      if (dip && ring_in_frame_busy)
        ring_frame_ok = 0;
    end else begin
      ring_out_reg_frame = ring_in_reg_frame;
      ring_out_reg_data = ring_in_reg_data;
      if (ring_in_reg_frame) begin
        ring_ref_index = ring_ref_prev_frame ? (ring_ref_index + 1) % 3 : 0;
        if (ring_ref_index == 0)
          ring_out_reg_data = ring_in_reg_data - 8'd1;
      end
      ring_ref_prev_frame = ring_in_reg_frame;
      ring_in_reg_frame = ring_driven_frame;
      ring_in_reg_data = ring_driven_data;
    end

    // Check the north port against the reference registers
    if (!checks_on) begin
    end else if (ring_out_frame !== ring_out_reg_frame)
      fail($sformatf("ring_out_frame is %b, expected %b", ring_out_frame, ring_out_reg_frame));
    else if (ring_out_reg_frame && ring_out_data !== ring_out_reg_data)
      fail($sformatf("ring_out_data is %02h, expected %02h", ring_out_data, ring_out_reg_data));
    else if (ring_out_reg_frame)
      ring_bytes_checked++;

    // Account the byte that the edge just passed took
    if (ring_driven_frame && ring_in_frame_busy) begin
      if (dip || !ring_edge_active)
        ring_frame_ok = 0;
      if (ring_last_driven) begin
        ring_last_byte_time = $realtime - RING_PERIOD_NS / 2.0;
        ring_frame_done();
      end
    end

    // Drive the next byte, and drop the frame low while the ring is in reset
    ring_last_driven = 0;
    if (ring_in_frame_busy && !rst_ring_n) begin
      frame_state[ring_frame.id] = FRAME_DISCARDED;
      ring_in_frame_busy = 0;
      ring_need_gap = 1;
    end
    if (ring_in_frame_busy && ring_byte >= ring_frame.length) begin
      ring_in_frame_busy = 0;
      ring_need_gap = (ring_frame.length < 3);
    end
    if (!ring_in_frame_busy && ring_queue.size() > 0 && rst_ring_n && ring_queue[0].at_ring <= ring_cycle + 1) begin
      if (ring_queue[0].at_ring > 0)
        ring_gap_left = 0;
      else if (ring_gap_left < 0)
        ring_gap_left = (ring_need_gap && ring_queue[0].gap == 0) ? 1 : ring_queue[0].gap;
      if (ring_gap_left == 0) begin
        ring_frame = ring_queue.pop_front();
        ring_in_frame_busy = 1;
        ring_byte = 0;
        ring_frame_ok = 1;
        ring_need_gap = 0;
        ring_frame_start = $realtime + RING_PERIOD_NS / 2.0;
        frame_state[ring_frame.id] = FRAME_SENT;
        ring_gap_left = -1;
      end else begin
        ring_gap_left--;
      end
    end
    if (ring_in_frame_busy) begin
      ring_driven_frame = 1;
      ring_driven_data = ring_frame.bytes[ring_byte];
      ring_byte++;
      ring_last_driven = (ring_byte == ring_frame.length);
      ring_in_frame = 1;
      ring_in_data = ring_driven_data;
    end else begin
      ring_driven_frame = 0;
      ring_driven_data = 8'(traffic.bits32());
      ring_in_frame = 0;
      ring_in_data = ring_driven_data;
    end
  endfunction

  function automatic void ring_frame_done();
    ring_write_t write;
    if (ring_frame.length < 3 || !ring_frame_ok) begin
      frame_state[ring_frame.id] = FRAME_DISCARDED;
      return;
    end
    if (ring_frame.bytes[0] != 0) begin
      frame_state[ring_frame.id] = FRAME_FORWARDED;
      return;
    end
    write.due = ring_last_byte_time + 2.0 * RING_PERIOD_NS + 6.0 * core_period_ns;
    write.first_byte = ring_frame_start;
    write.id = ring_frame.id;
    write.address = int'(ring_frame.bytes[1]);
    write.data = ring_frame.bytes[2];
    ring_writes.push_back(write);
  endfunction

  // Perform the writes whose crossing has ended
  function automatic void ring_writes_step();
    while (ring_writes.size() > 0 && ring_writes[0].due <= $realtime) begin
      ring_write_t write;
      write = ring_writes.pop_front();
      if (core_quiet(write.first_byte, write.due)) begin
        config_write(write.address, write.data);
        frame_state[write.id] = FRAME_PERFORMED;
        frames_taken++;
        if (write.first_byte > ring_reset_rise_time)
          frames_since_ring_reset++;
      end else begin
        frame_state[write.id] = FRAME_DISCARDED;
      end
    end
  endfunction

  function automatic int ring_push(int hop, int address, int data, int gap, int length = 3, longint at_ring = 0);
    ring_frame_t frame;
    frame.gap = gap;
    frame.at_ring = at_ring;
    frame.bytes[0] = 8'(hop);
    frame.bytes[1] = 8'(address);
    frame.bytes[2] = 8'(data);
    frame.length = length;
    frame.id = frame_next_id++;
    frame_state[frame.id] = FRAME_QUEUED;
    ring_queue.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id, realtime limit_ns = 1.0e6);
    realtime start;
    start = $realtime;
    while (frame_state[id] == FRAME_QUEUED || frame_state[id] == FRAME_SENT || ring_writes_pending(id)) begin
      @(negedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("ring frame %0d did not finish", id));
        return;
      end
    end
  endtask

  function automatic bit ring_writes_pending(int id);
    foreach (ring_writes[i])
      if (ring_writes[i].id == id)
        return 1;
    return 0;
  endfunction

  task automatic write_register(int address, int data);
    int id;
    id = ring_push(0, address, data, traffic.range(0, 2));
    ring_wait(id);
    if (frame_state[id] != FRAME_PERFORMED)
      fail($sformatf("ring write %0d <= %02h was not taken", address, data));
  endtask

  task automatic write_registers(int address [$], bit [7:0] data [$]);
    int id;
    id = -1;
    foreach (address[i])
      id = ring_push(0, address[i], data[i], traffic.chance(60) ? 0 : traffic.range(1, 3));
    if (id >= 0) begin
      ring_wait(id);
      if (frame_state[id] != FRAME_PERFORMED)
        fail("the last write of a configuration was not taken");
    end
  endtask

  task automatic write_config(cfg_t cfg, int forget_value, bit commit);
    int address [$];
    bit [7:0] data [$];
    for (int c = 0; c < 4; c++)
      cell_registers(cfg.cells[c], c, address, data);
    address.push_back(ADDRESS_FORGET);
    data.push_back(8'(forget_value));
    if (commit) begin
      address.push_back(ADDRESS_COMMIT);
      data.push_back(8'(traffic.bits32()));
    end
    write_registers(address, data);
  endtask

  task automatic write_cell(cell_cfg_t cell_settings, int c);
    int address [$];
    bit [7:0] data [$];
    cell_registers(cell_settings, c, address, data);
    write_registers(address, data);
  endtask

  // Chip stream driver

  typedef struct {
    int gap;
    longint at_cycle;
    logic [31:0] data;
    logic [1:0] id;
    logic user;
  } chip_item_t;

  chip_item_t chip_queue [$];
  int chip_idle_carry;
  bit chip_driven_valid;
  logic [31:0] chip_driven_data;
  logic [1:0] chip_driven_id;
  logic chip_driven_user;
  int other_count [3];
  int other_phase [3];
  longint chips_checked;

  // Chip pass-through reference
  bit chip_south_valid;
  logic [34:0] chip_south_beat;
  bit chip_north_valid;
  logic [34:0] chip_north_beat;

  function automatic void push_chip(int gap, logic [31:0] data, int id, bit user, longint at_cycle = 0);
    chip_item_t item;
    item.gap = (at_cycle > 0) ? 0 : gap + chip_idle_carry;
    item.at_cycle = at_cycle;
    item.data = data;
    item.id = 2'(id);
    item.user = user;
    chip_idle_carry = 0;
    chip_queue.push_back(item);
  endfunction

  function automatic void push_idle(int cycles);
    chip_idle_carry += cycles;
  endfunction

  function automatic logic [31:0] other_chip();
    return {4'(traffic.bits32()), 12'(traffic.bits32()), 4'(traffic.bits32()), 12'(traffic.bits32())};
  endfunction

  // One chip of each carrier present, the tracked one first, spread over the spacing
  function automatic void push_period(int carrier, logic [31:0] data, bit user, int spacing, bit [2:0] others);
    int present [$];
    int position;
    int previous;
    present.push_back(carrier);
    for (int p = 1; p < 3; p++)
      if (others[(carrier + p) % 3])
        present.push_back((carrier + p) % 3);
    previous = -1;
    foreach (present[i]) begin
      position = i * spacing / present.size();
      if (i == 0) begin
        push_chip(position - previous - 1, data, carrier, user);
      end else begin
        push_chip(position - previous - 1, other_chip(), present[i],
                  (other_count[present[i]] % SLOT_CHIPS) == other_phase[present[i]]);
        other_count[present[i]]++;
      end
      previous = position;
    end
    push_idle(spacing - previous - 1);
  endfunction

  function automatic void push_page(int carrier, logic [31:0] data [864], bit marker, int spacing, bit [2:0] others,
                                    int count = SLOT_CHIPS);
    for (int n = 0; n < count; n++)
      push_period(carrier, data[n % SLOT_CHIPS], marker && n == 0, spacing, others);
  endfunction

  // Page model

  bit page_filling;
  int page_count;
  logic [31:0] page_data [864];
  int handovers;
  int slot_total;
  int handover_notes;
  int page_drops_since_own;
  int page_drops_total;
  bit track_busy;
  bit track_end_known;
  bit track_has_records;
  longint track_end_cycle;
  longint track_handover_cycle;
  longint last_busy_marker;
  bit auto_expect;
  bit page_notes;

  typedef struct {
    longint handover;
    longint last_beat;
    int expected;
    int received;
    int number;
    int carrier;
    cfg_t cfg;
    cplx_t y [864];
  } slot_info_t;

  slot_info_t slots [int];

  function automatic int busy_state(longint cycle);
    if (!track_busy)
      return 0;
    if (!track_end_known) begin
      if (!track_has_records)
        return (cycle > track_handover_cycle + SLOT_TIME) ? 0 : 2;
      return 1;
    end
    if (cycle > track_end_cycle + TRACK_MARGIN) begin
      track_busy = 0;
      return 0;
    end
    return 2;
  endfunction

  function automatic void page_chip(logic [31:0] data, bit user, longint cycle);
    int busy;
    if (user) begin
      if (page_filling) begin
        busy = busy_state(cycle);
        if (busy == 2)
          fail("bench schedule: a marker arrived while the end of tracking was uncertain");
        if (page_count == SLOT_CHIPS && busy == 0) begin
          handover(cycle);
        end else begin
          page_drops_since_own++;
          page_drops_total++;
          if (busy == 1 && page_count == SLOT_CHIPS)
            last_busy_marker = cycle;
          if (page_notes)
            note($sformatf("page dropped at the marker (%0d chips, tracking %s)", page_count, busy ? "busy" : "idle"));
        end
      end
      page_filling = 1;
      page_count = 0;
    end
    if (page_filling) begin
      if (page_count < SLOT_CHIPS)
        page_data[page_count] = data;
      if (page_count <= SLOT_CHIPS)
        page_count++;
    end
  endfunction

  function automatic void handover(longint cycle);
    slot_info_t info;
    int index;
    if (commit_pending) begin
      committed_image = staged_image;
      commit_pending = 0;
    end
    handovers++;
    index = slot_total++;
    info.handover = cycle;
    info.last_beat = 0;
    info.received = 0;
    info.number = handovers % 256;
    info.carrier = carrier_select;
    info.cfg = image_to_cfg(committed_image);
    port_chips(page_data, info.y);
    info.expected = 0;
    for (int c = 0; c < CELLS; c++)
      if (info.cfg.cells[c].enable)
        info.expected += 44;
    slots[index] = info;
    track_busy = 1;
    track_end_known = 0;
    track_has_records = auto_expect && info.expected > 0;
    track_handover_cycle = cycle;
    if (handover_notes > 0) begin
      handover_notes--;
      note($sformatf("page handed over: slot %0d, number %0d, carrier %0d, %0d records", index, info.number,
                     info.carrier, info.expected));
    end
    if (auto_expect)
      expect_slot(index);
  endfunction

  // Own record expectations

  typedef struct {
    bit [63:0] beats [9];
    int slot;
    bit last;
  } own_record_t;

  own_record_t own_expected [$];
  bit own_drops_allowed;
  int own_dropped_since;
  int own_dropped_total;
  int own_checked;
  bit own_capture;
  own_record_t own_captured [$];
  own_record_t own_received [$];
  longint own_last_cycle;
  bit kept_watch;
  int kept_count;
  int kept_result;

  localparam bit [63:0] IDENTITY = 64'h0000_0000_0003_FFFF;

  // Own record header, with eP of the record's engine in bits 47:40 in two's complement
  function automatic bit [63:0] own_header(int index, int field, int symbol, int slot_number, int carrier,
                                           int exponent);
    bit [63:0] header;
    header = record_header(index, field, symbol, slot_number, carrier);
    header[47:40] = 8'(exponent);
    return header;
  endfunction

  function automatic int header_exponent(bit [63:0] header);
    return int'($signed(header[47:40]));
  endfunction

  // Exponents of the own records checked, for the report
  int exponent_low;
  int exponent_high;

  function automatic void exponent_seen(int exponent);
    if (exponent < exponent_low)
      exponent_low = exponent;
    if (exponent > exponent_high)
      exponent_high = exponent;
  endfunction

  function automatic void expect_slot(int index);
    record_t records [4][2][22];
    own_record_t item;
    int symbol;
    track_slot(slots[index].cfg, slots[index].y, CELLS, records);
    for (int f = 0; f < 2; f++)
      for (int q = 0; q < 22; q++) begin
        symbol = (f == 0) ? 21 - q : q;
        for (int c = 0; c < CELLS; c++)
          if (slots[index].cfg.cells[c].enable) begin
            record_beats(records[c][f][symbol], own_header(c, f, symbol, slots[index].number, slots[index].carrier,
                                                           records[c][f][symbol].ep), item.beats);
            item.slot = index;
            item.last = 0;
            own_expected.push_back(item);
          end
      end
    if (slots[index].expected > 0)
      own_expected[$].last = 1;
  endfunction

  function automatic string identity_text(bit [63:0] header);
    return $sformatf("cell %0d field %0d symbol %0d slot %0d carrier %0d", header[1:0], header[2] + 1, header[7:3],
                     header[15:8], header[17:16]);
  endfunction

  function automatic void own_record(bit [63:0] beats [9], longint cycle);
    int found;
    int expected_drops;
    int expected_pages;
    own_record_t item;
    own_last_cycle = cycle;
    if (beats[0][63:48] != 0 || beats[0][23:18] != 0)
      fail($sformatf("own record header %016h has bits set in its zero fields", beats[0]));
    if (own_capture) begin
      item.beats = beats;
      item.slot = -1;
      item.last = 0;
      own_captured.push_back(item);
      return;
    end
    found = -1;
    foreach (own_expected[i])
      if ((own_expected[i].beats[0] & IDENTITY) == (beats[0] & IDENTITY)) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("unexpected own record: %s%s", identity_text(beats[0]),
                     (int'(beats[0][1:0]) >= CELLS) ? ", of a cell at or beyond CELLS" : ""));
      return;
    end
    if (found > 0 && !own_drops_allowed)
      fail($sformatf("%0d own records missing before %s", found, identity_text(beats[0])));
    for (int i = 0; i < found; i++) begin
      item = own_expected.pop_front();
      own_dropped_since++;
      own_dropped_total++;
      if (item.last)
        slot_ended(item.slot, cycle);
    end
    item = own_expected.pop_front();
    if (beats[0][47:40] !== item.beats[0][47:40])
      fail($sformatf("record %s carries exponent %0d, expected %0d", identity_text(beats[0]), header_exponent(beats[0]),
                     header_exponent(item.beats[0])));
    exponent_seen(header_exponent(beats[0]));
    for (int b = 1; b < 9; b++)
      if (beats[b] !== item.beats[b]) begin
        fail($sformatf("record %s beat %0d is %016h, expected %016h", identity_text(beats[0]), b, beats[b],
                       item.beats[b]));
        break;
      end
    expected_drops = (own_dropped_since > 255) ? 255 : own_dropped_since;
    expected_pages = (page_drops_since_own > 255) ? 255 : page_drops_since_own;
    if (int'(beats[0][31:24]) != expected_drops)
      fail($sformatf("record %s counts %0d dropped own records, expected %0d", identity_text(beats[0]),
                     beats[0][31:24], expected_drops));
    if (int'(beats[0][39:32]) != expected_pages)
      fail($sformatf("record %s counts %0d dropped pages, expected %0d", identity_text(beats[0]), beats[0][39:32],
                     expected_pages));
    if (kept_watch) begin
      if (beats[0][31:24] != 0) begin
        kept_result = kept_count;
        kept_watch = 0;
      end else begin
        kept_count++;
      end
    end
    own_dropped_since = 0;
    page_drops_since_own = 0;
    own_checked++;
    item.beats = beats;
    own_received.push_back(item);
    slots[item.slot].received++;
    slots[item.slot].last_beat = cycle;
    if (item.last)
      slot_ended(item.slot, cycle);
  endfunction

  function automatic void slot_ended(int index, longint cycle);
    if (track_busy && !track_end_known) begin
      track_end_known = 1;
      track_end_cycle = cycle;
      if (last_busy_marker > 0 && cycle - last_busy_marker < 300)
        fail("bench schedule: a page was dropped too close to the end of tracking");
    end
  endfunction

  // South record source

  typedef struct {
    bit [63:0] beats [9];
    longint accepted;
  } south_record_t;

  south_record_t south_queue [$];
  south_record_t south_expected [$];
  south_record_t south_current;
  bit south_active;
  bit south_offered;
  int south_beat;
  int south_gap;
  bit south_enabled;
  int south_gap_max;
  int south_bubble;
  int south_serial;
  int south_checked;
  bit south_transfer;

  function automatic void south_add(int count);
    south_record_t item;
    for (int n = 0; n < count; n++) begin
      item.beats[0] = {8'hA5, 16'(south_serial), 8'(traffic.bits32()), traffic.bits32()};
      for (int b = 1; b < 9; b++)
        item.beats[b] = {traffic.bits32(), traffic.bits32()};
      item.accepted = 0;
      south_serial++;
      south_queue.push_back(item);
    end
  endfunction

  // North record monitor

  typedef enum { READY_ALWAYS, READY_RANDOM, READY_PULSE, READY_STALL } ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;
  int ready_period;
  bit [63:0] north_beats [$];
  bit north_transfer;
  bit [63:0] north_data;
  bit north_last;
  bit north_waiting;
  bit [64:0] north_waiting_beat;
  int north_source_last;
  longint alternation_until;
  int alternation_checked;
  int source_log;
  int south_run;

  function automatic void north_record_done(longint cycle);
    bit [63:0] beats [9];
    south_record_t item;
    int source;
    if (north_beats.size() != 9) begin
      fail($sformatf("record of %0d beats at the north port (header %016h)", north_beats.size(), north_beats[0]));
      north_beats.delete();
      return;
    end
    foreach (beats[b])
      beats[b] = north_beats[b];
    north_beats.delete();
    if (beats[0][63:56] == 8'hA5) begin
      source = 1;
      if (south_expected.size() == 0) begin
        fail($sformatf("south record %016h appeared that was never sent", beats[0]));
      end else begin
        item = south_expected.pop_front();
        if (item.beats != beats)
          fail($sformatf("south record out of order or changed: got header %016h, expected %016h", beats[0],
                         item.beats[0]));
        else
          south_checked++;
      end
    end else begin
      source = 0;
      own_record(beats, cycle);
    end
    if (cycle <= alternation_until) begin
      if (source == 0 && kept_watch && beats[0][31:24] == 0 && south_run >= 2) begin
        fail("two records of the copy below in a row while own records were waiting");
        alternation_until = 0;
      end else if (source == north_source_last && source == 0 && south_expected.size() > 0
                   && south_expected[0].accepted > 0 && south_expected[0].accepted < cycle - 20) begin
        fail("two own records in a row while a record of the copy below was waiting");
        alternation_until = 0;
      end
      alternation_checked++;
    end
    if (source_log > 0) begin
      source_log--;
      note($sformatf("record from the %s: %016h", source ? "copy below" : "own FIFO", beats[0]));
    end
    north_source_last = source;
    south_run = source ? south_run + 1 : 0;
  endfunction

  // Core cycle step

  always @(negedge clk_core) begin
    if (bench_ready)
      core_step();
  end

  function automatic void core_step();
    bit dip;
    bit active;
    logic [34:0] beat;
    dip = core_reset_dip || !rst_core_n;
    core_reset_dip = 0;
    active = core_edge_active && !dip;

    ring_writes_step();

    // Outputs stay low while the core is in reset
    if (checks_on && (dip || !core_edge_active)) begin
      if (m_chip_tvalid !== 1'b0)
        fail("m_chip_tvalid is not low in reset");
      if (m_rec_tvalid !== 1'b0)
        fail("m_rec_tvalid is not low in reset");
      if (s_rec_tready !== 1'b0)
        fail("s_rec_tready is not low in reset");
    end

    // Transfers of the edge just passed
    if (north_transfer && !dip && checks_on) begin
      north_beats.push_back(north_data);
      if (north_last)
        north_record_done(core_cycle);
    end
    if (dip)
      north_beats.delete();
    if (south_transfer && !dip) begin
      if (south_beat == 0) begin
        south_current.accepted = core_cycle;
        south_expected.push_back(south_current);
      end
      south_beat++;
      south_offered = 0;
      if (south_beat == 9) begin
        south_active = 0;
        south_gap = traffic.range(0, south_gap_max);
      end
    end

    // Chip pass-through
    beat = {chip_driven_user, chip_driven_id, chip_driven_data};
    if (dip || !core_edge_active) begin
      chip_south_valid = 0;
      chip_north_valid = 0;
    end else begin
      chip_north_valid = chip_south_valid;
      chip_north_beat = chip_south_beat;
      chip_south_valid = chip_driven_valid;
      chip_south_beat = beat;
    end
    if (!checks_on) begin
    end else if (m_chip_tvalid !== chip_north_valid)
      fail($sformatf("m_chip_tvalid is %b, expected %b", m_chip_tvalid, chip_north_valid));
    else if (chip_north_valid && {m_chip_tuser, m_chip_tid, m_chip_tdata} !== chip_north_beat)
      fail($sformatf("m_chip beat is %09h, expected %09h", {m_chip_tuser, m_chip_tid, m_chip_tdata}, chip_north_beat));
    else if (chip_north_valid)
      chips_checked++;
    if (chip_driven_valid && active && int'(chip_driven_id) == carrier_select)
      page_chip(chip_driven_data, chip_driven_user, core_cycle);

    // Drive the next chip
    chip_driven_valid = 0;
    if (chip_queue.size() > 0) begin
      if (chip_queue[0].at_cycle > core_cycle + 1) begin
      end else if (chip_queue[0].gap > 0) begin
        chip_queue[0].gap--;
      end else begin
        chip_item_t item;
        item = chip_queue.pop_front();
        chip_driven_valid = 1;
        chip_driven_data = item.data;
        chip_driven_id = item.id;
        chip_driven_user = item.user;
      end
    end
    if (chip_driven_valid) begin
      s_chip_tvalid = 1;
      s_chip_tdata = chip_driven_data;
      s_chip_tid = chip_driven_id;
      s_chip_tuser = chip_driven_user;
    end else begin
      s_chip_tvalid = 0;
      s_chip_tdata = traffic.bits32();
      s_chip_tid = 2'(traffic.bits32());
      s_chip_tuser = traffic.chance(10);
      chip_driven_data = s_chip_tdata;
      chip_driven_id = s_chip_tid;
      chip_driven_user = s_chip_tuser;
    end

    // Drive the south records, holding each offered beat until it is taken
    if (dip || !rst_core_n) begin
      south_active = 0;
      south_offered = 0;
    end
    if (!south_active && south_enabled && south_queue.size() > 0 && rst_core_n) begin
      if (south_gap > 0) begin
        south_gap--;
      end else begin
        south_current = south_queue.pop_front();
        south_active = 1;
        south_beat = 0;
      end
    end
    if (south_active && !south_offered)
      south_offered = !traffic.chance(south_bubble);
    if (south_offered) begin
      s_rec_tvalid = 1;
      s_rec_tdata = south_current.beats[south_beat];
      s_rec_tlast = (south_beat == 8);
    end else begin
      s_rec_tvalid = 0;
      s_rec_tdata = {traffic.bits32(), traffic.bits32()};
      s_rec_tlast = traffic.chance(50);
    end
    south_transfer = south_offered && s_rec_tready === 1'b1;

    // North port protocol
    if (checks_on && !dip && north_waiting && core_edge_active) begin
      if (m_rec_tvalid !== 1'b1 || {m_rec_tlast, m_rec_tdata} !== north_waiting_beat)
        fail("m_rec beat changed or vanished before it was taken");
    end
    case (ready_mode)
      READY_ALWAYS: m_rec_tready = 1;
      READY_RANDOM: m_rec_tready = traffic.chance(ready_percent);
      READY_PULSE: m_rec_tready = (core_cycle % ready_period) == 0;
      default: m_rec_tready = 0;
    endcase
    north_transfer = (m_rec_tvalid === 1'b1) && m_rec_tready;
    north_data = m_rec_tdata;
    north_last = m_rec_tlast;
    north_waiting = (m_rec_tvalid === 1'b1) && !m_rec_tready;
    north_waiting_beat = {m_rec_tlast, m_rec_tdata};
  endfunction

  // Resets

  function automatic void core_reset_model();
    config_reset();
    page_filling = 0;
    track_busy = 0;
    handovers = 0;
    page_drops_since_own = 0;
    own_dropped_since = 0;
    own_expected.delete();
    south_expected.delete();
    north_beats.delete();
    last_busy_marker = 0;
  endfunction

  task automatic core_reset_assert();
    rst_core_n = 0;
    core_reset_dip = 1;
    core_reset_fall_time = $realtime;
    core_reset_model();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_reset_rise_time = $realtime;
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 0;
    ring_reset_dip = 1;
    ring_reset_fall_time = $realtime;
  endtask

  task automatic ring_reset_release();
    rst_ring_n = 1;
    ring_reset_rise_time = $realtime;
    frames_since_ring_reset = 0;
  endtask

  // Start a reset a little after a falling core edge, so that it never meets an edge
  task automatic align_core(real offset_ns = 0.5);
    @(negedge clk_core);
    #(offset_ns);
  endtask

  task automatic reset_core(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic reset_ring(real length_ns);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  task automatic wait_core_active();
    while (!(core_release_edges >= 3 && rst_core_n))
      @(negedge clk_core);
  endtask

  task automatic wait_cycles(longint cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic wait_chips();
    while (chip_queue.size() > 0)
      @(negedge clk_core);
  endtask

  // Wait for a page hand-over, or give up after a number of cycles
  task automatic wait_handover(int count, longint limit, string what);
    longint start;
    start = core_cycle;
    while (slot_total < count) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("no page hand-over for %s", what));
        return;
      end
    end
  endtask

  // Wait until the own records of a slot have been checked, up to a number of them
  task automatic wait_records(int index, int count, longint limit);
    longint start;
    start = core_cycle;
    while (slots[index].received < count) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("slot %0d gave %0d of %0d records", index, slots[index].received, count));
        return;
      end
    end
  endtask

  task automatic wait_slot(int index);
    wait_records(index, slots[index].expected, SLOT_TIME + 20000);
  endtask

  // The resets fall after time 0, so that asynchronous resets act before the first clock edge, and outputs are
  // judged only once they have
  task automatic bench_start(real length_ns = 300.0);
    #(0.501);
    core_reset_assert();
    ring_reset_assert();
    #(1.0);
    checks_on = 1;
    #(length_ns - 1.0);
    @(negedge clk_ring);
    #(3.001);
    ring_reset_release();
    align_core(0.501);
    core_reset_release();
    wait_core_active();
    #(8.0 * RING_PERIOD_NS);
  endtask

  // Timing of the clocks, for steps placed on exact edges

  real core_half_ns;

  function automatic longint core_edges_before(realtime t);
    return longint'($floor((t / core_half_ns + 1.0) / 2.0));
  endfunction

  function automatic realtime ring_edge_time(longint edge_number);
    return ring_phase_ns + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * real'(edge_number - 1);
  endfunction

  function automatic realtime core_fall_after(realtime t);
    return 2.0 * core_half_ns * $ceil(t / (2.0 * core_half_ns));
  endfunction

  // Common steps

  function automatic cfg_t random_cfg(bit [3:0] enable, bit [15:0] mask, bit [15:0] modulation, int gain_low,
                                      int gain_high, int forget);
    cfg_t cfg;
    for (int c = 0; c < 4; c++)
      cfg.cells[c] = random_cell(signal, enable[c], mask, modulation, gain_low, gain_high);
    cfg.forget_exp = clamp_forget(4'(forget));
    return cfg;
  endfunction

  function automatic void random_channels(real energy, real decay);
    for (int c = 0; c < 4; c++)
      source.random_channel(signal, c, energy, decay);
  endfunction

  function automatic void make_page(cfg_t tx, bit [3:0] on, real noise, int port_bits, output logic [31:0] data [864]);
    source.random_symbols(signal, tx);
    source.received(signal, tx, on, noise, port_bits, data);
  endfunction

  function automatic void random_page(output logic [31:0] data [864]);
    for (int n = 0; n < SLOT_CHIPS; n++)
      data[n] = other_chip();
  endfunction

  function automatic void push_marker(int carrier, longint at_cycle = 0);
    push_chip(0, other_chip(), carrier, 1, at_cycle);
  endfunction

  // The chips of a page after its marker, which closed the page before
  function automatic void push_page_rest(int carrier, logic [31:0] data [864], int spacing);
    for (int n = 1; n < SLOT_CHIPS; n++)
      push_period(carrier, data[n], 0, spacing, 3'b000);
  endfunction

  // Non-marker chips of the tracked carrier
  function automatic void push_filler(int carrier, int count, int spacing);
    for (int n = 0; n < count; n++)
      push_period(carrier, other_chip(), 0, spacing, 3'b000);
  endfunction

  task automatic wait_quiet_north(longint cycles);
    while (core_cycle - own_last_cycle < cycles)
      @(negedge clk_core);
  endtask

  task automatic clean_reset(bit ring_too);
    chip_queue.delete();
    chip_idle_carry = 0;
    align_core(0.501);
    core_reset_assert();
    if (ring_too)
      ring_reset_assert();
    #(300.0);
    if (ring_too) begin
      @(negedge clk_ring);
      #(3.001);
      ring_reset_release();
      align_core(0.501);
    end
    core_reset_release();
    wait_core_active();
    #(8.0 * RING_PERIOD_NS);
  endtask

  function automatic void record_taps(bit [63:0] beats [9], output cplx_t taps [16]);
    for (int b = 1; b < 9; b++) begin
      taps[2 * (b - 1)] = cplx(longint'($signed(beats[b][15:0])), longint'($signed(beats[b][31:16])));
      taps[2 * (b - 1) + 1] = cplx(longint'($signed(beats[b][47:32])), longint'($signed(beats[b][63:48])));
    end
  endfunction

  function automatic bit taps_equal(cplx_t a [16], cplx_t b [16]);
    for (int m = 0; m < 16; m++)
      if (a[m].i != b[m].i || a[m].q != b[m].q)
        return 0;
    return 1;
  endfunction

  // Find a received record of a slot
  function automatic int find_received(int slot_index, int cell_index, int field, int symbol);
    foreach (own_received[i])
      if (own_received[i].slot == slot_index && own_received[i].beats[0][1:0] == 2'(cell_index)
          && own_received[i].beats[0][2] == 1'(field) && own_received[i].beats[0][7:3] == 5'(symbol))
        return i;
    return -1;
  endfunction

  // Captured records of a slot against the model for one configuration
  function automatic int captured_matches(int slot_index, cfg_t cfg);
    record_t records [4][2][22];
    bit [63:0] beats [9];
    int count;
    int field;
    int symbol;
    int c;
    track_slot(cfg, slots[slot_index].y, CELLS, records);
    count = 0;
    foreach (own_captured[i]) begin
      c = int'(own_captured[i].beats[0][1:0]);
      field = int'(own_captured[i].beats[0][2]);
      symbol = int'(own_captured[i].beats[0][7:3]);
      if (!cfg.cells[c].enable || symbol > 21)
        return -1;
      record_beats(records[c][field][symbol], own_header(c, field, symbol, slots[slot_index].number,
                   slots[slot_index].carrier, records[c][field][symbol].ep), beats);
      for (int b = 1; b < 9; b++)
        if (beats[b] != own_captured[i].beats[b])
          return -1;
      if ((beats[0] & IDENTITY) != (own_captured[i].beats[0] & IDENTITY)
          || beats[0][47:40] != own_captured[i].beats[0][47:40])
        return -1;
      count++;
    end
    return count;
  endfunction

  longint first_record_latency;

  // Workload: consecutive slots at the real chip rate
  task automatic run_workload();
    cfg_t first;
    cfg_t second;
    longint worst;
    longint cycles;
    note("workload: every cell, 16 codes, 16QAM, three carriers at one chip every 128 cycles each");
    cycle_limit = 260000;
    random_channels(0.5, 0.6);
    first = random_cfg(4'hF, 16'hFFFF, 16'hFFFF, 60, 120, 4);
    second = random_cfg(4'hF, 16'hFFFF, 16'hFFFF, 50, 140, 7);
    write_register(ADDRESS_CARRIER, 1);
    write_config(first, 4, 1);
    make_page(first, 4'hF, 6.0, 12, page_a);
    make_page(first, 4'hF, 6.0, 12, page_b);
    make_page(second, 4'hF, 6.0, 12, page_c);
    push_page(1, page_a, 1, 3, 3'b101);
    push_page(1, page_b, 1, 128, 3'b101);
    push_page(1, page_c, 1, 128, 3'b101);
    wait_handover(1, 10000, "the first slot");
    wait_records(0, 8, 20000);

    // Stage the next configuration while the first slot is tracked
    write_config(second, 7, 1);
    wait_handover(2, SLOT_TIME + 2000, "the second slot");
    wait_slot(0);
    wait_slot(1);
    worst = 0;
    for (int i = 0; i < 2; i++) begin
      cycles = slots[i].last_beat - slots[i].handover;
      note($sformatf("slot %0d took %0d cycles from hand-over to its last record", i, cycles));
      if (cycles > worst)
        worst = cycles;
    end
    $display("FIGURE slot_cycles %0d", worst);
    if (worst > SLOT_TIME)
      fail($sformatf("a slot took %0d cycles, more than the slot time of %0d", worst, SLOT_TIME));
  endtask

  // Pass-through of chips and ring with random traffic
  task automatic run_passthrough();
    int id;
    int frames;
    note("pass-through: random chips, ring frames and records of the copy below");
    cycle_limit = 30000;
    south_enabled = 1;
    south_bubble = 30;
    south_gap_max = 6;
    south_add(40);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int n = 0; n < 12000; n++) begin
      if (traffic.chance(60))
        push_chip(0, traffic.bits32(), traffic.below(4), traffic.chance(5));
      else
        push_idle(traffic.range(1, 3));
    end
    frames = 0;

    // Frames for other copies, cut frames and frames to unused addresses of this copy
    while (chip_queue.size() > 0) begin
      if (ring_queue.size() < 2) begin
        case (traffic.below(5))
          0: id = ring_push(0, traffic.range(195, 255), traffic.bits32(), traffic.range(0, 2));
          1: id = ring_push(traffic.range(1, 255), traffic.bits32(), traffic.bits32(), 0);
          2: id = ring_push(traffic.below(256), traffic.bits32(), traffic.bits32(), traffic.range(0, 3),
                            traffic.range(1, 2));
          default: id = ring_push(traffic.range(1, 2), traffic.bits32(), traffic.bits32(), traffic.range(0, 4));
        endcase
        frames++;
      end
      @(negedge clk_core);
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(400);
    note($sformatf("%0d chips, %0d ring bytes in %0d frames and %0d records of the copy below checked",
                   chips_checked, ring_bytes_checked, frames, south_checked));
    if (south_queue.size() > 0 || south_expected.size() > 0)
      fail("records of the copy below did not all come out");
    if (chips_checked < 6000 || ring_bytes_checked < 1000 || south_checked < 40)
      fail("too little pass-through traffic was checked");
    if (own_checked > 0)
      fail("own records appeared although no cell was enabled");
  endtask

  // Records: random ready, stalls, records of the copy below, and an own-record drop
  task automatic run_records();
    cfg_t cfg;
    int stall;
    note("records: random ready, single-cycle pulses, a long stall and records of the copy below");
    cycle_limit = 140000;
    stall = (12 / CELLS) * 2176 + 900;
    random_channels(0.5, 0.5);
    cfg = random_cfg(4'hF, 16'h0F0F, 16'h0303, 70, 130, 5);
    write_config(cfg, 5, 1);
    south_enabled = 1;
    south_gap_max = 25;
    south_bubble = 25;
    south_add(3000);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    wait_handover(1, 5000, "the tracked slot");
    wait_records(0, 24, 30000);

    note("single-cycle ready pulses");
    ready_mode = READY_PULSE;
    ready_period = 5;
    wait_records(0, 48, 30000);

    // Stall in the middle of a period, with the record FIFO empty, while twelve own records are formed
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_quiet_north(900);
    note($sformatf("north port stalled for %0d cycles", stall));
    own_drops_allowed = 1;
    kept_watch = 1;
    kept_count = 0;
    kept_result = -1;
    ready_mode = READY_STALL;
    wait_cycles(stall);
    south_bubble = 0;
    south_gap_max = 0;
    alternation_until = core_cycle + 250;
    north_source_last = -1;
    south_run = 0;
    source_log = 24;
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    south_bubble = 25;
    south_gap_max = 25;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    while (kept_watch && core_cycle < cycle_limit - 20000)
      @(negedge clk_core);
    own_drops_allowed = 0;
    ready_mode = READY_PULSE;
    ready_period = 3;
    while (own_expected.size() > 0 && core_cycle < cycle_limit - 5000)
      @(negedge clk_core);
    south_enabled = 0;
    ready_mode = READY_ALWAYS;
    while (south_expected.size() > 0 && core_cycle < cycle_limit - 1000)
      @(negedge clk_core);
    wait_cycles(50);
    note($sformatf("%0d own records dropped, %0d kept in the FIFO over the stall, %0d records checked for alternation",
                   own_dropped_total, kept_result, alternation_checked));
    if (own_expected.size() > 0)
      fail($sformatf("%0d own records of the slot never came", own_expected.size()));
    if (own_dropped_total == 0)
      fail("the stall dropped no own record");
    if (kept_result != 7)
      fail($sformatf("the FIFO kept %0d own records over the stall, expected 7 (64 beats)", kept_result));
    if (alternation_checked < 6)
      fail("too few records after the stall to check the alternation");
  endtask

  // Core reset alone in mid-traffic, with an odd or even number of frames taken
  task automatic core_reset_case(bit odd);
    cfg_t old_cfg;
    cfg_t new_cfg;
    int id;
    longint release_cycle;
    int index;
    note($sformatf("core reset alone, %s number of frames taken", odd ? "odd" : "even"));
    clean_reset(1);
    old_cfg = random_cfg(4'b0010, 16'h000F, 16'h0000, 80, 120, 6);
    write_config(old_cfg, 6, 1);
    make_page(old_cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    south_enabled = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_handover(slot_total + 1, 5000, "the slot before the core reset");
    wait_records(slot_total - 1, 4, 20000);

    // The last frame before the reset would enable cell 0 if it were performed again
    if ((frames_since_ring_reset + 1) % 2 != odd)
      write_register(200, traffic.bits32());
    write_register(0, 1);
    random_page(page_b);
    push_page(0, page_b, 1, 1, 3'b000);

    // Reset while a frame that enables cell 0 is on the ring, and send it again with a commit during the reset
    id = ring_push(0, 0, 1, 0, 3, ring_cycle + 3);
    while (frame_state[id] != FRAME_SENT)
      @(negedge clk_ring);
    @(negedge clk_ring);
    align_core(0.501);
    core_reset_assert();
    void'(ring_push(0, 0, 1, 0));
    void'(ring_push(0, ADDRESS_COMMIT, 0, 1));
    #(350.0);
    chip_queue.delete();
    chip_idle_carry = 0;
    align_core(0.501);
    core_reset_release();
    release_cycle = core_cycle;

    // Markers on the second and third edges, of which only the third is taken
    push_marker(0, release_cycle + 2);
    push_marker(0, release_cycle + 3);
    new_cfg = random_cfg(4'b0010, 16'h0033, 16'h0011, 60, 140, 8);
    make_page(new_cfg, 4'hF, 5.0, 12, page_c);
    for (int n = 1; n < SLOT_CHIPS; n++)
      push_period(0, page_c[n], 0, 2, 3'b000);
    push_marker(0);
    while (core_cycle < release_cycle + 3)
      @(negedge clk_core);
    if (s_rec_tready !== 1'b1)
      fail("s_rec_tready is not high in the first cycle after the core reset");
    #(300.0);
    write_cell(new_cfg.cells[1], 1);
    write_register(ADDRESS_FORGET, 8);
    write_register(ADDRESS_COMMIT, 0);
    wait_handover(slot_total + 1, 5000, "the slot after the core reset");
    index = slot_total - 1;
    if (slots[index].number != 1)
      fail("the first hand-over after the core reset is not number 1");
    wait_records(index, 8, 20000);
    south_enabled = 0;
  endtask

  // Ring reset alone in mid-frame, with an odd or even number of frames taken
  task automatic ring_reset_case(bit odd);
    cfg_t cfg;
    int id;
    longint release_edge;
    int index;
    bit [7:0] gain;
    note($sformatf("ring reset alone, %s number of frames taken", odd ? "odd" : "even"));
    clean_reset(1);
    cfg = random_cfg(4'b0011, 16'h00F0, 16'h0030, 80, 120, 5);
    write_cell(cfg.cells[0], 0);
    write_cell(cfg.cells[1], 1);
    write_register(ADDRESS_FORGET, 5);
    if ((frames_since_ring_reset + 1) % 2 != odd)
      write_register(201, traffic.bits32());
    write_register(ADDRESS_COMMIT, 0);
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);

    // A frame that would disable cell 1 is cut by the reset after its first byte
    id = ring_push(0, 48 + 0, 0, 0, 3, ring_cycle + 3);
    while (frame_state[id] != FRAME_SENT)
      @(negedge clk_ring);
    #(3.001);
    ring_reset_assert();
    #(300.0);
    @(negedge clk_ring);
    #(3.001);
    ring_reset_release();
    release_edge = ring_cycle;

    // The first frame that the ring may take, on the third edge, changes the gain of code 4 of cell 0
    gain = 8'(traffic.range(20, 250));
    id = ring_push(0, 24 + 4, gain, 0, 3, release_edge + 3);
    ring_wait(id);
    if (frame_state[id] != FRAME_PERFORMED)
      fail("the frame on the third ring edge after the ring reset was not taken");
    write_register(ADDRESS_COMMIT, 0);
    wait_chips();
    push_marker(0);
    wait_handover(slot_total + 1, 5000, "the slot after the ring reset");
    index = slot_total - 1;
    if (slots[index].cfg.cells[0].gain[4] != gain)
      fail("bench: the new gain is not in the committed configuration");
    wait_records(index, 8, 20000);
  endtask

  task automatic run_resets_alone();
    note("resets alone: core and ring, each with an odd and an even number of frames taken");
    cycle_limit = 120000;
    south_add(400);
    south_gap_max = 10;
    core_reset_case(1);
    core_reset_case(0);
    ring_reset_case(1);
    ring_reset_case(0);
    note($sformatf("%0d frames taken, %0d records of the copy below", frames_taken, south_checked));
  endtask

  // Configure one cell, fill a page and wait for the first records after a hand-over
  task automatic simple_slot(int c, int records, string what);
    cfg_t cfg;
    int index;
    cfg = random_cfg(4'(1 << c), 16'h0011, 16'h0001, 80, 120, 6);
    write_cell(cfg.cells[c], c);
    write_register(ADDRESS_COMMIT, 0);
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    wait_handover(slot_total + 1, 5000, what);
    index = slot_total - 1;
    wait_records(index, records, 20000);
    if (first_record_latency == 0 && slots[index].received > 0)
      first_record_latency = own_last_cycle - slots[index].handover;
  endtask

  // Resets at the minimum length from a random start, and a core reset over a ring-to-core transfer
  task automatic run_resets_min();
    int id;
    realtime last_byte;
    realtime start;
    int index;
    note("resets at the minimum length of 200 ns, from a random start state");
    cycle_limit = 160000;

    // Both resets together, from the state the design powered up in, before its first clock edge
    #(0.501);
    core_reset_assert();
    ring_reset_assert();
    #(1.0);
    checks_on = 1;
    #(RESET_MIN_NS - 1.0);
    core_reset_release();
    ring_reset_release();
    wait_core_active();
    #(8.0 * RING_PERIOD_NS);
    simple_slot(0, 2, "the slot after both resets");

    // Ring reset alone, mid-frame, before a hand-over
    note("ring reset alone at the minimum length");
    clean_reset(0);
    begin
      cfg_t cfg;
      bit [7:0] gain;
      longint release_edge;
      cfg = random_cfg(4'b0010, 16'h0101, 16'h0100, 80, 120, 9);
      write_cell(cfg.cells[1], 1);
      write_register(ADDRESS_FORGET, 9);
      write_register(ADDRESS_COMMIT, 0);
      make_page(cfg, 4'hF, 5.0, 12, page_a);
      push_page(0, page_a, 1, 1, 3'b000);
      id = ring_push(0, 48, 0, 0, 3, ring_cycle + 3);
      while (frame_state[id] != FRAME_SENT)
        @(negedge clk_ring);
      @(negedge clk_ring);
      #(7.003);
      reset_ring(RESET_MIN_NS);
      release_edge = ring_cycle;
      gain = 8'(traffic.range(20, 250));
      id = ring_push(0, 48 + 24 + 8, gain, 0, 3, release_edge + 3);
      ring_wait(id);
      if (frame_state[id] != FRAME_PERFORMED)
        fail("the frame on the third ring edge after the ring reset was not taken");
      write_register(ADDRESS_COMMIT, 0);
      wait_chips();
      push_marker(0);
      wait_handover(slot_total + 1, 5000, "the slot after the ring reset");
      index = slot_total - 1;
      wait_records(index, 4, 20000);
    end

    // Core reset alone, in the middle of that slot
    note("core reset alone at the minimum length, during tracking");
    south_enabled = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    random_page(page_b);
    push_page(0, page_b, 1, 1, 3'b000);
    void'(ring_push(3, 1, 2, 0));
    wait_cycles(traffic.range(100, 2000));
    #(0.001 * real'(traffic.range(1, 6000) * 2 + 1));
    reset_core(RESET_MIN_NS);
    chip_queue.delete();
    chip_idle_carry = 0;
    wait_core_active();
    #(8.0 * RING_PERIOD_NS);
    ready_mode = READY_ALWAYS;
    simple_slot(CELLS - 1, 2, "the slot after the core reset");

    // Core reset in each cycle of the crossing of one register write
    note("core reset swept over the crossing of a register write");
    for (int k = -3; k <= 13; k++) begin
      longint first_edge;
      clean_reset(0);
      first_edge = ring_cycle + 3;
      id = ring_push(0, 0, 1, 0, 3, first_edge);
      last_byte = ring_edge_time(first_edge + 2);
      start = core_fall_after(last_byte + real'(k) * 2.0 * core_half_ns) + 0.501;
      #(start - $realtime);
      reset_core(RESET_MIN_NS);
      wait_core_active();
      #(8.0 * RING_PERIOD_NS);
      simple_slot(1, 1, $sformatf("the slot after the reset at offset %0d", k));
    end
    note($sformatf("first own record %0d cycles after the hand-over", first_record_latency));
  endtask

  // One point of a sweep: a write lands around a hand-over, and the records tell which configuration the slot used
  // The swept write is the commit (mode 0), a staged write after the commit (mode 1) or a write to an unused address
  // with no commit (mode 2)
  task automatic commit_point(int k, int mode, cfg_t cfg, output int outcome, output bit wrong);
    int address [$];
    bit [7:0] data [$];
    longint first_edge;
    longint edge_cycle;
    int index;
    int match_count;
    clean_reset(0);
    own_capture = 1;
    auto_expect = 0;
    own_captured.delete();
    cell_registers(cfg.cells[0], 0, address, data);
    if (mode == 1) begin
      address.push_back(ADDRESS_COMMIT);
      data.push_back(0);
    end
    write_registers(address, data);
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    wait_chips();

    // The swept write: the commit, or a staged write that cancels the commit
    first_edge = ring_cycle + 3;
    case (mode)
      0: void'(ring_push(0, ADDRESS_COMMIT, 0, 0, 3, first_edge));
      1: void'(ring_push(0, 19, ~cfg.cells[0].code_mask[7:0], 0, 3, first_edge));
      default: void'(ring_push(0, 200, 0, 0, 3, first_edge));
    endcase
    edge_cycle = core_edges_before(ring_edge_time(first_edge + 2));
    push_marker(0, edge_cycle + k);
    wait_handover(slot_total + 1, 400, "a sweep point");
    index = slot_total - 1;
    while (own_captured.size() == 0 && core_cycle < slots[index].handover + first_record_latency + 600)
      @(negedge clk_core);
    outcome = own_captured.size() > 0;
    wrong = 0;
    if (outcome) begin
      match_count = captured_matches(index, cfg);
      wrong = match_count <= 0;
    end
    own_capture = 0;
    auto_expect = 1;
  endtask

  // Outcomes: 1 where the swept write took effect before the hand-over
  task automatic check_sweep(string what, int outcomes [int], bit wrong [int], int low, int high);
    int transition;
    string line;
    string wrong_text;
    transition = high + 1;
    line = "";
    wrong_text = "";
    for (int k = low; k <= high; k++) begin
      line = {line, $sformatf("%0d", outcomes[k])};
      if (wrong[k])
        wrong_text = {wrong_text, $sformatf(" %0d", k)};
      if (outcomes[k] != 0 && transition > high)
        transition = k;
    end
    note($sformatf("%s, offsets %0d to %0d from the last ring edge of the write: %s (1 = taken before the hand-over)",
                   what, low, high, line));
    if (wrong_text != "")
      fail($sformatf("%s: records that differ from the model at offsets%s", what, wrong_text));
    if (transition > high || transition == low)
      fail($sformatf("%s: no change of configuration inside the swept cycles", what));
    for (int k = transition; k <= high; k++)
      if (outcomes[k] == 0)
        fail($sformatf("%s: the outcome changes back at offset %0d", what, k));
    if (transition > 12)
      fail($sformatf("%s: the write took effect %0d cycles after its last ring edge", what, transition));
  endtask

  task automatic run_commit();
    cfg_t cfg;
    int outcomes [int];
    bit wrong [int];
    int outcome;
    bit point_wrong;
    note("commit: the commit and a cancelling write swept over the hand-over");
    cycle_limit = 200000;
    first_record_latency = 0;
    random_channels(0.5, 0.5);
    cfg = random_cfg(4'b0001, 16'h0303, 16'h0101, 70, 130, 4);

    // Measure the latency of the first record, on an engine that the sweeps leave alone
    clean_reset(0);
    simple_slot(1, 1, "the reference slot");
    note($sformatf("first own record %0d cycles after the hand-over", first_record_latency));

    for (int k = -2; k <= 12; k++) begin
      commit_point(k, 0, cfg, outcome, point_wrong);
      outcomes[k] = outcome;
      wrong[k] = point_wrong;
    end
    check_sweep("commit", outcomes, wrong, -2, 12);
    for (int k = -2; k <= 12; k++) begin
      commit_point(k, 1, cfg, outcome, point_wrong);
      outcomes[k] = !outcome;
      wrong[k] = point_wrong;
    end
    check_sweep("cancel", outcomes, wrong, -2, 12);

    // Staged writes with no commit at all are never used
    commit_point(12, 2, cfg, outcome, point_wrong);
    if (outcome)
      fail("a configuration written without the commit register was used");
  endtask

  // Carrier select: carrier 0 absent, carrier 2 selected, and a change in the middle of a page
  task automatic run_carrier();
    cfg_t cfg;
    int index;
    longint marker_cycle;
    note("carrier: carrier 0 absent, carrier 2 selected, then a change from 2 to 1 in the middle of a page");
    cycle_limit = 300000;
    random_channels(0.5, 0.5);
    cfg = random_cfg(4'b0011, 16'h0F00, 16'h0500, 70, 130, 6);
    write_config(cfg, 6, 1);
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    for (int n = 0; n < 300; n++)
      push_period(2, other_chip(), n == 100, 2, 3'b010);
    push_page(2, page_a, 1, 2, 3'b010);
    push_marker(2);
    wait_cycles(100);
    if (slot_total != 0)
      fail("bench: a hand-over before the carrier was selected");
    write_register(ADDRESS_CARRIER, 2);
    wait_handover(1, 6000, "the first slot of carrier 2");
    index = 0;
    if (slots[index].carrier != 2)
      fail("bench: the slot is not on carrier 2");
    wait_records(index, 8, 20000);

    // A change of carrier leaves the tracked page alone
    write_register(ADDRESS_CARRIER, 1);
    wait_records(index, 16, 20000);

    // Change from carrier 2 to 1 in the middle of a page of carrier 2
    clean_reset(0);
    write_config(cfg, 6, 1);
    write_register(ADDRESS_CARRIER, 2);
    make_page(cfg, 4'hF, 5.0, 12, page_b);
    random_page(page_c);
    other_phase[1] = (other_count[1] + 600) % SLOT_CHIPS;
    push_page(2, page_b, 1, 2, 3'b010);
    push_page(2, page_c, 1, 2, 3'b010);
    marker_cycle = core_cycle;
    wait_cycles(800);
    write_register(ADDRESS_CARRIER, 1);
    wait_handover(slot_total + 1, 6000, "the first slot of carrier 1");
    index = slot_total - 1;
    if (slots[index].carrier != 1 || slots[index].number != 1)
      fail("bench: the slot after the change is not the first of carrier 1");
    wait_records(index, 4, 20000);
    carrier_handover_sweep();
  endtask

  // One point of the carrier sweep: a page of carrier 0, then a change to carrier 1 that lands around its closing
  // marker. The frame starts on the first ring edge from which its last byte falls at the given phase of the core
  // cycle, so that one offset of each phase puts the change on any chosen edge after the marker.
  task automatic carrier_point(int k, real phase, cfg_t cfg, output int outcome, output bit wrong);
    int address [$];
    bit [7:0] data [$];
    longint first_edge;
    longint edge_cycle;
    longint marker_cycle;
    real position;
    int slots_before;
    int match_count;
    clean_reset(0);
    own_capture = 1;
    auto_expect = 0;
    own_captured.delete();
    cell_registers(cfg.cells[0], 0, address, data);
    address.push_back(ADDRESS_COMMIT);
    data.push_back(0);
    write_registers(address, data);
    make_page(cfg, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    wait_chips();

    // Find the ring edge for the phase, then send the change and the marker
    first_edge = ring_cycle + 3;
    forever begin
      position = (ring_edge_time(first_edge + 2) / core_half_ns + 1.0) / 2.0;
      if (position - $floor(position) >= phase && position - $floor(position) < phase + 0.125)
        break;
      first_edge++;
    end
    void'(ring_push(0, ADDRESS_CARRIER, 1, 0, 3, first_edge));
    edge_cycle = core_edges_before(ring_edge_time(first_edge + 2));
    marker_cycle = edge_cycle + k;
    slots_before = slot_total;
    push_marker(0, marker_cycle);

    // Records, if the marker was taken
    while (own_captured.size() == 0 && core_cycle < marker_cycle + first_record_latency + 600)
      @(negedge clk_core);
    outcome = own_captured.size() > 0;
    wrong = 0;
    if (outcome) begin
      foreach (own_captured[i])
        if (own_captured[i].beats[0][17:16] != 2'd0) begin
          note($sformatf("offset %0d: record %s of the page of carrier 0", k, identity_text(own_captured[i].beats[0])));
          wrong = 1;
          break;
        end
      if (slot_total != slots_before + 1) begin
        note($sformatf("offset %0d: records of a hand-over that the bench did not expect", k));
        wrong = 1;
      end else begin
        match_count = captured_matches(slots_before, cfg);
        if (match_count <= 0)
          wrong = 1;
      end
    end
    own_capture = 0;
    auto_expect = 1;
  endtask

  // A change of carrier swept over the marker that hands over a page of the old carrier
  task automatic carrier_handover_sweep();
    real phases [3] = '{0.125, 0.5, 0.75};
    cfg_t cfg;
    int outcomes [int];
    bit wrong [int];
    int outcome;
    bit point_wrong;
    note("carrier: a change from carrier 0 to 1 swept over the marker that hands over a page of carrier 0");
    first_record_latency = 0;
    cfg = random_cfg(4'b0001, 16'h0303, 16'h0101, 70, 130, 4);

    // Measure the latency of the first record
    clean_reset(0);
    simple_slot(1, 1, "the reference slot");
    note($sformatf("first own record %0d cycles after the hand-over", first_record_latency));

    // Sweep the marker from before the change to after it, at three phases of the ring against the core
    // An outcome of 1 is a marker that the change dropped, so no records
    foreach (phases[p]) begin
      for (int k = 4; k <= 14; k++) begin
        carrier_point(k, phases[p], cfg, outcome, point_wrong);
        outcomes[k] = !outcome;
        wrong[k] = point_wrong;
      end
      check_sweep($sformatf("carrier change at phase %.3f", phases[p]), outcomes, wrong, 4, 14);
    end
  endtask

  // Pages: a reset released mid-slot, short, long and early pages, and a page dropped while tracking
  task automatic run_pages();
    cfg_t first;
    cfg_t second;
    int index;
    int unused_address [$];
    bit [7:0] unused_data [$];
    note("pages: reset released mid-slot, short, long and early pages, a page dropped while tracking");
    cycle_limit = 140000;
    page_notes = 1;
    random_channels(0.5, 0.5);
    first = random_cfg(4'b0111, 16'h3030, 16'h1010, 70, 130, 6);
    second = random_cfg(4'b0111, 16'h0C0C, 16'h0404, 60, 140, 8);

    // Release a core reset in the middle of a slot, then send 864 chips with no marker
    push_marker(0);
    push_filler(0, 500, 1);
    wait_chips();
    align_core(0.501);
    reset_core(300.0);
    wait_core_active();
    #(8.0 * RING_PERIOD_NS);
    push_filler(0, SLOT_CHIPS, 1);
    write_config(first, 6, 1);
    wait_chips();

    // A short page of 863 chips, a long one of 865, an early marker after 500, then a good page
    push_marker(0);
    push_filler(0, SLOT_CHIPS - 2, 1);
    push_marker(0);
    push_filler(0, SLOT_CHIPS, 1);
    push_marker(0);
    push_filler(0, 499, 1);
    make_page(first, 4'hF, 5.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    push_filler(0, SLOT_CHIPS - 1, 1);
    wait_handover(1, 6000, "the good page");
    index = 0;
    if (page_drops_total != 3)
      fail($sformatf("bench: %0d pages dropped before the good page, expected 3", page_drops_total));
    wait_records(index, 12, 20000);

    // Stage a new configuration with a commit, then drop a page while tracking is busy
    write_config(second, 8, 1);
    wait_quiet_north(900);
    push_marker(0);
    wait_cycles(10);
    if (page_drops_total != 4)
      fail("bench: the marker during tracking did not drop the page");

    // A staged write cancels the commit, a second commit restores it, and a write beyond CELLS leaves it pending
    write_register(48 + 24 + 3, 8'(traffic.range(30, 200)));
    write_register(ADDRESS_COMMIT, 0);
    write_register(48 * CELLS + 24, 8'(traffic.range(30, 200)));

    // Unused addresses inside each cell's block leave it pending too
    for (int c = 0; c < CELLS; c++) begin
      unused_address.push_back(48 * c + 23);
      unused_data.push_back(8'(traffic.bits32()));
      for (int offset = 40; offset < 48; offset++) begin
        unused_address.push_back(48 * c + offset);
        unused_data.push_back(8'(traffic.bits32()));
      end
    end
    write_registers(unused_address, unused_data);
    push_filler(0, SLOT_CHIPS - 1, 1);
    wait_slot(index);
    wait_cycles(TRACK_MARGIN + 100);
    push_marker(0);
    wait_handover(2, 2000, "the page after tracking");
    index = 1;
    if (slots[index].cfg.cells[0].gain[0] != second.cells[0].gain[0])
      fail("bench: the second configuration is not committed");
    wait_records(index, 6, 20000);
  endtask

  // Fields: the first records of both fields move away from the seed
  task automatic run_fields();
    cfg_t cfg;
    cplx_t seed_taps [16];
    cplx_t taps [16];
    int position;
    int symbol;
    note("fields: first records of both fields against a channel that the seed does not match");
    cycle_limit = 70000;
    random_channels(0.6, 0.6);
    cfg = random_cfg(4'hF, 16'h0F0F, 16'h0F00, 70, 130, 6);
    write_config(cfg, 6, 1);
    make_page(cfg, 4'hF, 4.0, 16, page_a);
    for (int n = 848; n < SLOT_CHIPS; n++)
      page_a[n] = traffic.bits32();
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    wait_handover(1, 5000, "the tracked slot");
    wait_records(0, CELLS * 23, 70000);
    for (int c = 0; c < CELLS; c++)
      if (cfg.cells[c].enable) begin
        seed_estimate(cfg.cells[c], slots[0].y, seed_taps);
        for (int f = 0; f < 2; f++) begin
          symbol = (f == 0) ? 21 : 0;
          position = find_received(0, c, f, symbol);
          if (position < 0) begin
            fail($sformatf("no record of cell %0d field %0d symbol %0d", c, f + 1, symbol));
          end else begin
            record_taps(own_received[position].beats, taps);
            if (taps_equal(taps, seed_taps))
              fail($sformatf("the record of cell %0d field %0d symbol %0d equals the seed", c, f + 1, symbol));
            else
              note($sformatf("cell %0d field %0d symbol %0d: taps moved from the seed, error %0.4f against %0.4f",
                             c, f + 1, symbol, source.tap_error(c, taps), source.tap_error(c, seed_taps)));
          end
        end
      end
  endtask

  // Modes: QPSK and mixed modulation, forgetting exponents 4 and 10, a disabled cell, masks with gaps
  task automatic run_modes();
    cfg_t first;
    cfg_t second;
    note("modes: one active code and QPSK on every code at n = 4, then mixed modulation on gapped masks and a disabled cell at n = 10");
    cycle_limit = 140000;
    random_channels(0.5, 0.5);
    first = random_cfg(4'b0111, 16'h0000, 16'h0000, 60, 140, 4);
    first.cells[0].code_mask = 16'h0020;
    first.cells[0].modulation = 16'h0000;
    first.cells[1].code_mask = 16'hFFFF;
    first.cells[1].modulation = 16'h0000;
    first.cells[2].code_mask = 16'h5A3C;
    first.cells[2].modulation = 16'h1818;
    first.cells[3].code_mask = 16'h00FF;
    second = random_cfg(4'b1101, 16'h0000, 16'h0000, 60, 140, 10);
    second.cells[0].code_mask = 16'hC3A5;
    second.cells[0].modulation = 16'h8181;
    second.cells[1].code_mask = 16'h00FF;
    second.cells[1].modulation = 16'h0F0F;
    second.cells[2].code_mask = 16'h0FF0;
    second.cells[2].modulation = 16'hFFFF;
    second.cells[3].code_mask = 16'h8000;
    second.cells[3].modulation = 16'h8000;

    // Forgetting exponents outside 4 to 10 are written to check the clamp
    write_config(first, 2, 1);
    make_page(first, 4'hF, 5.0, 12, page_a);
    make_page(second, 4'hF, 5.0, 12, page_b);
    push_page(0, page_a, 1, 1, 3'b000);
    push_chip(0, page_b[0], 0, 1);
    wait_handover(1, 5000, "the first slot");
    wait_records(0, 8, 20000);
    write_config(second, 13, 1);
    push_page_rest(0, page_b, 1);
    wait_slot(0);
    wait_cycles(TRACK_MARGIN + 100);
    push_marker(0);
    wait_handover(2, 2000, "the second slot");
    if (slots[1].cfg.forget_exp != 10 || slots[0].cfg.forget_exp != 4)
      fail("bench: the forgetting exponents are not clamped");
    wait_records(1, 8, 20000);
  endtask

  // Equal-power cells at n = 4: the taps must end each field nearer the channel than the seed
  task automatic run_convergence();
    cfg_t cfg;
    cplx_t seed_taps [16];
    cplx_t taps [16];
    real seed_error;
    real end_error;
    int position;
    note("convergence: every cell at equal power, n = 4, against the true channel");
    cycle_limit = 120000;
    cfg = random_cfg(4'hF, 16'h000F, 16'h0000, 100, 100, 4);
    for (int c = 0; c < 4; c++)
      source.random_channel(signal, c, 0.5, 0.5);
    write_config(cfg, 4, 1);

    // Only the tracked cells are on the air, so that the error is the tracker's own
    make_page(cfg, 4'((1 << CELLS) - 1), 4.0, 12, page_a);
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    wait_handover(1, 5000, "the tracked slot");
    wait_slot(0);
    for (int c = 0; c < CELLS; c++) begin
      seed_estimate(cfg.cells[c], slots[0].y, seed_taps);
      seed_error = source.tap_error(c, seed_taps);
      for (int f = 0; f < 2; f++) begin
        position = find_received(0, c, f, (f == 0) ? 0 : 21);
        if (position < 0)
          continue;
        record_taps(own_received[position].beats, taps);
        end_error = source.tap_error(c, taps);
        $display("FIGURE tap_error_cell%0d_field%0d %0.4f", c, f + 1, end_error);
        note($sformatf("cell %0d field %0d: tap error %0.4f at the end, %0.4f for the seed", c, f + 1, end_error,
                       seed_error));
        if (!(end_error < seed_error))
          fail($sformatf("cell %0d field %0d ends with a tap error of %0.4f, above the seed's %0.4f", c, f + 1,
                         end_error, seed_error));
      end
    end
  endtask

  // Deepest exponent: every code 16QAM at the largest gain, n = 10 and faint random chips. The small taps keep the
  // 16QAM threshold at 0, so every decision has magnitude 3, which gives each engine the most regressor energy and
  // the least forgetting and drives eP to -17 (0xEF), the lowest that a search of the model over the port stimulus
  // found. P stays positive definite, so eP never rises above EP0, and one field's regressor energy bounds its fall.
  // With limit set the run also asks for eP at -128 or 127, which no port stimulus reaches: that run is a listed miss.
  task automatic run_exponent(bit limit);
    cfg_t cfg;
    record_t records [4][2][22];
    int low;
    int high;
    int symbol;
    string where;
    note("exponent: cells 0 and 1, 16 codes of 16QAM at gain 255, n = 10, random chips of amplitude 25");
    cycle_limit = 130000;
    cfg = random_cfg(4'b0011, 16'hFFFF, 16'hFFFF, 255, 255, 10);
    write_config(cfg, 10, 1);
    for (int n = 0; n < SLOT_CHIPS; n++)
      page_a[n] = {16'(signal.range(-25, 25)), 16'(signal.range(-25, 25))};
    push_page(0, page_a, 1, 1, 3'b000);
    push_marker(0);
    wait_handover(1, 5000, "the tracked slot");
    wait_slot(0);

    // The model's exponents of the slot's records, which the headers have been checked against
    track_slot(slots[0].cfg, slots[0].y, CELLS, records);
    low = 1000;
    high = -1000;
    where = "";
    for (int c = 0; c < CELLS; c++)
      if (slots[0].cfg.cells[c].enable)
        for (int f = 0; f < 2; f++)
          for (int q = 0; q < 22; q++) begin
            symbol = (f == 0) ? 21 - q : q;
            if (records[c][f][symbol].ep < low) begin
              low = records[c][f][symbol].ep;
              where = $sformatf("cell %0d field %0d symbol %0d", c, f + 1, symbol);
            end
            if (records[c][f][symbol].ep > high)
              high = records[c][f][symbol].ep;
          end
    note($sformatf("model exponents of the records: %0d (first at %s) to %0d; headers checked: %0d to %0d", low, where,
                   high, exponent_low, exponent_high));
    if (slots[0].received != slots[0].expected)
      fail($sformatf("the slot gave %0d of %0d records", slots[0].received, slots[0].expected));
    if (exponent_low != low || exponent_high != high)
      fail($sformatf("the headers checked reached exponents %0d to %0d, the model %0d to %0d", exponent_low,
                     exponent_high, low, high));
    if (low > -17)
      fail($sformatf("the model's eP in the records stays above -17, at %0d to %0d", low, high));
    if (limit && low > EP_MIN && high < EP_MAX)
      fail($sformatf("exponent limit not reached: the model's eP in the records stays within %0d to %0d, not %0d or %0d",
                     low, high, EP_MIN, EP_MAX));
  endtask

  logic [31:0] page_a [864];
  logic [31:0] page_b [864];
  logic [31:0] page_c [864];

  // Run the selected scenario
  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "passthrough": run_passthrough();
      "records": run_records();
      "resets_alone": run_resets_alone();
      "resets_min": run_resets_min();
      "commit": run_commit();
      "carrier": run_carrier();
      "pages": run_pages();
      "fields": run_fields();
      "modes": run_modes();
      "convergence": run_convergence();
      "exponent_deep": run_exponent(0);
      "exponent_limit": run_exponent(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic void finish_run();
    note($sformatf("%0d own records and %0d records of the copy below checked, %0d chips, %0d ring bytes",
                   own_checked, south_checked, chips_checked, ring_bytes_checked));
    if (own_checked > 0)
      note($sformatf("exponents of the own records checked: %0d to %0d", exponent_low, exponent_high));
    if (fail_count > 0)
      $display("BENCH FAIL: %0d failures in run %s", fail_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // Every bench variable starts defined, whatever the simulator fills them with
  function automatic void bench_init();
    fail_count = 0;
    cycle_limit = 0;
    checks_on = 1;
    core_cycle = 0;
    core_release_edges = 0;
    core_edge_active = 0;
    core_reset_dip = 0;
    core_reset_fall_time = 0;
    core_reset_rise_time = 0;
    ring_cycle = 0;
    ring_release_edges = 0;
    ring_edge_active = 0;
    ring_reset_dip = 0;
    ring_reset_fall_time = 0;
    ring_reset_rise_time = 0;
    config_reset();
    frame_next_id = 0;
    frames_taken = 0;
    frames_since_ring_reset = 0;
    ring_in_frame_busy = 0;
    ring_byte = 0;
    ring_gap_left = -1;
    ring_need_gap = 0;
    ring_frame_ok = 0;
    ring_frame_start = 0;
    ring_last_driven = 0;
    ring_driven_frame = 0;
    ring_driven_data = 0;
    ring_in_reg_frame = 0;
    ring_in_reg_data = 0;
    ring_out_reg_frame = 0;
    ring_out_reg_data = 0;
    ring_ref_index = 0;
    ring_ref_prev_frame = 0;
    ring_bytes_checked = 0;
    ring_last_byte_time = 0;
    chip_idle_carry = 0;
    chip_driven_valid = 0;
    chip_driven_data = 0;
    chip_driven_id = 0;
    chip_driven_user = 0;
    chips_checked = 0;
    chip_south_valid = 0;
    chip_south_beat = 0;
    chip_north_valid = 0;
    chip_north_beat = 0;
    for (int c = 0; c < 3; c++) begin
      other_count[c] = 0;
      other_phase[c] = traffic.below(SLOT_CHIPS);
    end
    page_filling = 0;
    page_count = 0;
    handovers = 0;
    slot_total = 0;
    handover_notes = 12;
    page_drops_since_own = 0;
    page_drops_total = 0;
    track_busy = 0;
    track_end_known = 0;
    track_has_records = 0;
    track_end_cycle = 0;
    track_handover_cycle = 0;
    last_busy_marker = 0;
    auto_expect = 1;
    page_notes = 0;
    own_drops_allowed = 0;
    own_dropped_since = 0;
    own_dropped_total = 0;
    own_checked = 0;
    own_capture = 0;
    own_last_cycle = 0;
    kept_watch = 0;
    kept_count = 0;
    kept_result = -1;
    south_active = 0;
    south_offered = 0;
    south_beat = 0;
    south_gap = 0;
    south_enabled = 0;
    south_gap_max = 20;
    south_bubble = 20;
    south_serial = 0;
    south_checked = 0;
    south_transfer = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    ready_period = 7;
    north_transfer = 0;
    north_data = 0;
    north_last = 0;
    north_waiting = 0;
    north_waiting_beat = 0;
    north_source_last = -1;
    alternation_until = 0;
    alternation_checked = 0;
    source_log = 0;
    south_run = 0;
    first_record_latency = 0;
    exponent_low = 1000;
    exponent_high = -1000;
  endfunction

  initial begin
    string text;
    test_name = "workload";
    seed = 1;
    core_period_ns = 6.1035;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    traffic = new(longint'(seed) * 1000003 + 17);
    signal = new(longint'(seed) * 7919 + 3);
    source = new;
    bench_init();

    // Drive every input before the first edge
    clk_core = 0;
    clk_ring = 0;
    rst_core_n = 1;
    rst_ring_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_chip_tvalid = 0;
    s_chip_tdata = '0;
    s_chip_tid = '0;
    s_chip_tuser = 0;
    s_rec_tvalid = 0;
    s_rec_tdata = '0;
    s_rec_tlast = 0;
    m_rec_tready = 1;
    ring_in_data = '0;
    ring_in_frame = 0;

    checks_on = 0;

    // Edges fall on whole picoseconds, and the ring phase, which moves with the seed, never meets a core edge
    core_half_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    ring_phase_ns = 0.002 + 0.004 * real'(traffic.below(10000));
    $display("run %s, seed %0d, core period %0.4f ns, ring phase %0.3f ns", test_name, seed, 2.0 * core_half_ns,
             ring_phase_ns);
    bench_ready = 1;
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none

    if (test_name != "resets_min")
      bench_start();
    run_test();
    finish_run();
  end

endmodule
