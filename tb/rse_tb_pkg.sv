// ============================================================================
//  rse_tb_pkg.sv                   Testbench constants, random source, checks
// ============================================================================

package rse_tb_pkg;

  import rse_model::*;

  // --------------------------------------------------------------------------
  //  Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID_OFFSET          = 12'h000;
  localparam logic [11:0] CTRL_OFFSET        = 12'h004;
  localparam logic [11:0] STATUS_OFFSET      = 12'h008;
  localparam logic [11:0] REC_BASE_OFFSET    = 12'h010;
  localparam logic [11:0] REC_UNITS_OFFSET   = 12'h014;
  localparam logic [11:0] ING_PACKETS_OFFSET = 12'h018;
  localparam logic [11:0] PB_BASE_OFFSET     = 12'h020;
  localparam logic [11:0] PB_COUNT_OFFSET    = 12'h024;
  localparam logic [11:0] PB_UNITS_OFFSET    = 12'h028;
  localparam logic [11:0] CPL_STRAY_OFFSET   = 12'h02C;

  localparam logic [31:0] REC_EN   = 32'h1;
  localparam logic [31:0] PB_EN    = 32'h2;
  localparam logic [31:0] REC_BUSY = 32'h1;
  localparam logic [31:0] PB_BUSY  = 32'h2;
  localparam logic [31:0] PB_DONE  = 32'h4;

  // One beat a cycle at 1.35 GHz, in Gb/s
  localparam real FULL_RATE_GBPS = 256.0 * 1.35;

  // --------------------------------------------------------------------------
  //  Ready patterns
  // --------------------------------------------------------------------------

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_TOGGLE,
    READY_BURST
  } ready_mode_t;

  // Completion source: which waiting tag a port serves, and where a request goes
  typedef enum int {
    PICK_FIRST,
    PICK_RANDOM,
    PICK_ROTATE
  } pick_t;

  typedef enum int {
    PORT_RANDOM,
    PORT_ZERO,
    PORT_ONE,
    PORT_ALTERNATE
  } port_policy_t;

  // --------------------------------------------------------------------------
  //  Failures
  // --------------------------------------------------------------------------

  int unsigned failures = 0;

  // Count every failure, but stop printing them once the log says enough
  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $error("%s", text);
    end else if (failures == 41) begin
      $display("further failures are counted but not printed");
    end
  endfunction

  // ==========================================================================
  //  Random source
  // ==========================================================================

  // A private generator keeps runs identical between simulators, whatever
  // they do with $urandom.
  class rse_tb_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) begin
        state = 64'h2545_F491_4F6C_DD1D;
      end
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction

    function unit_t unit();
      unit_t value;
      for (int b = 0; b < UNIT_BEATS; b++) begin
        value[b] = beat();
      end
      return value;
    endfunction

  endclass

  // Next ready value of a pattern, with the burst run length in count
  function automatic bit next_ready(rse_tb_random random, ready_mode_t mode,
                                    int unsigned percent, bit previous,
                                    ref int unsigned count);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return random.chance(percent);
      READY_TOGGLE: return !previous;
      default: begin
        if (count == 0) begin
          count = random.between(1, 24);
          return random.chance(percent);
        end
        count--;
        return previous;
      end
    endcase
  endfunction

  // ==========================================================================
  //  Scoreboard
  // ==========================================================================

  class rse_scoreboard;

    int unsigned       drives;
    rse_drive_image    image;

    // Recording
    rse_record_model   recording;
    stored_unit_t      expected [16][$];
    stored_unit_t      arrived  [16][$];
    longint unsigned   egress_units;
    bit                port_open  [2];
    int unsigned       port_drive [2];
    longint unsigned   port_edge  [2];
    int unsigned       port_group [2];
    longint unsigned   same_group_beats;

    // Playback
    rse_playback_model playback;
    int unsigned       requests;
    int unsigned       request_limit;
    longint unsigned   pb_beats;
    longint unsigned   accept_edge [longint unsigned];
    longint unsigned   sent_edge   [longint unsigned];
    longint unsigned   ready_low_edge;
    bit                latency_enforced;
    int                latency_worst;
    int unsigned       latency_samples;

    function new();
      image            = new();
      drives           = 16;
      latency_enforced = 1;
      latency_worst    = -1;
      latency_samples  = 0;
      clear_record();
      clear_playback();
    endfunction

    // ------------------------------------------------------------------------
    //  Recording
    // ------------------------------------------------------------------------

    function void clear_record();
      recording = null;
      for (int d = 0; d < 16; d++) begin
        expected[d].delete();
        arrived[d].delete();
      end
      port_open[0] = 0;
      port_open[1] = 0;
    endfunction

    function void begin_recording(int unsigned base);
      end_recording();
      recording = new(drives, base);
    endfunction

    function void end_recording();
      if (recording != null) begin
        recording.finish();
        collect();
      end
    endfunction

    function void take_beat(beat_t data, bit last, longint unsigned edge_number);
      if (recording == null || recording.finished) begin
        fail($sformatf("ingest beat taken at edge %0d with no recording running", edge_number));
        return;
      end
      recording.take(data, last);
      collect();
    endfunction

    function void collect();
      stored_unit_t entry;

      while (recording.produced.size() != 0) begin
        entry = recording.produced.pop_front();
        expected[entry.drive].push_back(entry);
        compare(entry.drive);
      end
    endfunction

    function void egress_first(int port, int unsigned drive, longint unsigned edge_number);
      int other;

      other = 1 - port;
      if (port_open[other] && port_drive[other] == drive) begin
        fail($sformatf("egr%0d starts a unit of drive %0d at edge %0d while egr%0d is sending one",
                       port, drive, edge_number, other));
      end
      port_open[port]  = 1;
      port_drive[port] = drive;
    endfunction

    // Both ports moving beats of one group of four queues in one cycle
    function void egress_beat(int port, int unsigned drive, longint unsigned edge_number);
      int other;

      other = 1 - port;
      port_edge[port]  = edge_number;
      port_group[port] = drive / 4;
      if (port_edge[other] == edge_number && port_group[other] == drive / 4) begin
        same_group_beats++;
      end
    endfunction

    function void egress_unit(int port, int unsigned drive, int unsigned index, unit_t data,
                              longint unsigned edge_number);
      stored_unit_t entry;

      port_open[port] = 0;
      entry.drive     = drive;
      entry.index     = index;
      entry.stripe    = 0;
      entry.number    = 0;
      entry.data      = data;
      arrived[drive].push_back(entry);
      image.store(drive, index, data);
      egress_units++;
      compare(drive);
    endfunction

    function void compare(int unsigned drive);
      stored_unit_t want;
      stored_unit_t got;

      while (expected[drive].size() != 0 && arrived[drive].size() != 0) begin
        want = expected[drive].pop_front();
        got  = arrived[drive].pop_front();
        if (got.index != want.index) begin
          fail($sformatf("drive %0d received unit index 0x%08h where %s was due",
                         drive, got.index, unit_name(want)));
        end else if (got.data !== want.data) begin
          for (int b = 0; b < UNIT_BEATS; b++) begin
            if (got.data[b] !== want.data[b]) begin
              fail($sformatf("drive %0d: beat %0d of %s differs, got %h want %h",
                             drive, b, unit_name(want), got.data[b], want.data[b]));
              break;
            end
          end
        end
      end
    endfunction

    function bit record_drained();
      for (int d = 0; d < 16; d++) begin
        if (expected[d].size() != 0 || arrived[d].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void check_record_drained(string label);
      for (int d = 0; d < 16; d++) begin
        if (expected[d].size() != 0) begin
          fail($sformatf("%s: drive %0d never received %s (%0d units missing)",
                         label, d, unit_name(expected[d][0]), expected[d].size()));
        end
        if (arrived[d].size() != 0) begin
          fail($sformatf("%s: drive %0d received %0d units beyond the recording, first at index 0x%08h",
                         label, d, arrived[d].size(), arrived[d][0].index));
        end
        expected[d].delete();
        arrived[d].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Playback
    // ------------------------------------------------------------------------

    function void clear_playback();
      playback       = null;
      requests       = 0;
      request_limit  = 0;
      pb_beats       = 0;
      ready_low_edge = 0;
      accept_edge.delete();
      sent_edge.delete();
    endfunction

    function void begin_playback(int unsigned base, int unsigned count);
      clear_playback();
      playback      = new(drives, base, count);
      request_limit = count;
    endfunction

    // Fill the drives with units for a range that was never recorded
    function void preload(rse_tb_random random, int unsigned base, int unsigned count);
      read_request_t where;
      rse_playback_model layout;

      layout = new(drives, base, count);
      for (int unsigned u = 0; u < count; u++) begin
        where = layout.request(u);
        if (!image.holds(where.drive, where.index)) begin
          image.store(where.drive, where.index, random.unit());
        end
      end
    endfunction

    // Request taken on rdq, giving its data unit number or -1 if none was due
    function int request_taken(int unsigned drive, int unsigned index, int unsigned tag,
                               longint unsigned edge_number, output unit_t data);
      read_request_t want;
      int            number;

      data = '0;
      if (playback == null) begin
        fail($sformatf("rdq request (drive %0d, unit 0x%08h, tag %0d) at edge %0d with no playback",
                       drive, index, tag, edge_number));
        return -1;
      end
      if (requests >= request_limit) begin
        fail($sformatf("rdq request %0d (drive %0d, unit 0x%08h, tag %0d) at edge %0d beyond the %0d due",
                       requests, drive, index, tag, edge_number, request_limit));
        return -1;
      end
      want = playback.request(requests);
      if (drive != want.drive || index != want.index || tag != want.tag) begin
        fail($sformatf("rdq request %0d is drive %0d unit 0x%08h tag %0d, want drive %0d unit 0x%08h tag %0d",
                       requests, drive, index, tag, want.drive, want.index, want.tag));
      end
      if (!image.holds(want.drive, want.index)) begin
        fail($sformatf("rdq request %0d reads drive %0d unit 0x%08h, which was never stored",
                       requests, want.drive, want.index));
      end
      data   = image.fetch(want.drive, want.index);
      number = int'(requests);
      requests++;
      return number;
    endfunction

    function void completion_accepted(int unsigned number, int unsigned beat,
                                      longint unsigned edge_number);
      accept_edge[longint'(number) * UNIT_BEATS + beat] = edge_number;
    endfunction

    function void pb_ready_low(longint unsigned edge_number);
      ready_low_edge = edge_number;
    endfunction

    // Head-of-line latency of a beat first shown on pb after edge launch
    function void pb_appear(longint unsigned launch);
      longint unsigned beat;
      longint unsigned accepted;
      int              latency;

      beat = pb_beats;
      if (playback == null || !accept_edge.exists(beat)) begin
        return;
      end
      accepted = accept_edge[beat];
      if (beat != 0 && (!sent_edge.exists(beat - 1) || sent_edge[beat - 1] > accepted)) begin
        return;
      end
      if (ready_low_edge >= accepted) begin
        return;
      end
      latency = int'(launch - accepted);
      latency_samples++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency_enforced && latency > 6) begin
        fail($sformatf("head-of-line beat %0d of unit %0d accepted at edge %0d reached pb after edge %0d (%0d cycles)",
                       beat % UNIT_BEATS, beat / UNIT_BEATS, accepted, launch, latency));
      end
    endfunction

    function void pb_beat(beat_t data, bit last, longint unsigned edge_number);
      longint unsigned number;
      int unsigned     beat;
      unit_t           want;

      if (playback == null) begin
        fail($sformatf("pb beat at edge %0d with no playback", edge_number));
        return;
      end
      number = pb_beats / UNIT_BEATS;
      beat   = int'(pb_beats % UNIT_BEATS);

      // A beat can leave only after its completion beat was taken. Stale
      // data in a reorder bank can equal the expected beat, so the data
      // check alone would miss an early release.
      if (!accept_edge.exists(pb_beats) || accept_edge[pb_beats] >= edge_number) begin
        fail($sformatf("pb beat %0d of unit %0d at edge %0d left before its completion beat was taken",
                       beat, number, edge_number));
      end

      if (number >= playback.count) begin
        fail($sformatf("pb beat %0d at edge %0d beyond the %0d units of the playback",
                       pb_beats, edge_number, playback.count));
      end else begin
        want = playback.expected_unit(image, int'(number));
        if (data !== want[beat]) begin
          fail($sformatf("pb beat %0d of unit %0d at edge %0d is %h, want %h",
                         beat, number, edge_number, data, want[beat]));
        end
      end
      if (last !== (beat == UNIT_BEATS - 1)) begin
        fail($sformatf("pb_tlast is %b on beat %0d of unit %0d at edge %0d",
                       last, beat, number, edge_number));
      end
      sent_edge[pb_beats] = edge_number;
      pb_beats++;
    endfunction

    // Longest run of one beat a cycle from beat first to beat last
    function bit pb_continuous(longint unsigned first, longint unsigned last);
      for (longint unsigned g = first + 1; g <= last; g++) begin
        if (!sent_edge.exists(g) || sent_edge[g] != sent_edge[g - 1] + 1) begin
          return 0;
        end
      end
      return sent_edge.exists(first);
    endfunction

    function real pb_rate(longint unsigned first, longint unsigned last);
      if (!sent_edge.exists(first) || !sent_edge.exists(last) || last <= first) begin
        return 0.0;
      end
      return real'(last - first) / real'(sent_edge[last] - sent_edge[first]);
    endfunction

  endclass

  rse_scoreboard board;

endpackage
