// ============================================================================
//  rse_tb_reader.sv                Read request sink and completion source
// ============================================================================

module rse_tb_reader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       edges,

  input  logic                  rdq_valid,
  input  logic [3:0]            rdq_drive,
  input  logic [31:0]           rdq_unit,
  input  logic [3:0]            rdq_tag,
  output logic                  rdq_ready,

  output logic [255:0]          cpl0_tdata,
  output logic                  cpl0_tvalid,
  output logic                  cpl0_tlast,
  output logic [3:0]            cpl0_tid,
  input  logic                  cpl0_tready,
  output logic [255:0]          cpl1_tdata,
  output logic                  cpl1_tvalid,
  output logic                  cpl1_tlast,
  output logic [3:0]            cpl1_tid,
  input  logic                  cpl1_tready
);

  import rse_model::*;
  import rse_tb_pkg::*;

  initial begin
    rdq_ready   = 1'b0;
    cpl0_tdata  = '0;
    cpl0_tvalid = 1'b0;
    cpl0_tlast  = 1'b0;
    cpl0_tid    = '0;
    cpl1_tdata  = '0;
    cpl1_tvalid = 1'b0;
    cpl1_tlast  = 1'b0;
    cpl1_tid    = '0;
  end

  // Set by the test
  rse_tb_random    random;
  ready_mode_t     ready_mode     = READY_ALWAYS;
  int unsigned     ready_percent  = 50;
  bit              automatic_mode = 1;
  int unsigned     latency_low    = 4;
  int unsigned     latency_high   = 40;
  port_policy_t    port_policy    = PORT_RANDOM;
  int unsigned     interleave     = 2;
  pick_t           pick           = PICK_RANDOM;
  int unsigned     gap_percent    = 0;
  int unsigned     batch          = 0;       // release requests in groups, half on each port

  // Seen by the test
  longint unsigned taken          = 0;
  longint unsigned strays_taken   = 0;
  longint unsigned beats_taken    = 0;
  longint unsigned stalls [2]     = '{0, 0};

  // Tag slots
  bit              busy    [16];
  int unsigned     number  [16];
  unit_t           data    [16];
  int unsigned     sent    [16];
  int unsigned     limit   [16];
  longint unsigned due     [16];
  int              port    [16];
  int unsigned     spacing [16];
  longint unsigned next    [16];
  int unsigned     waiting [$];
  int unsigned     active  [2][$];
  int unsigned     strays  [2][$];
  int              last_served [2];

  // Beat on each port
  bit              shown   [2];
  bit              shown_stray [2];
  int unsigned     shown_tag   [2];
  logic [255:0]    shown_data  [2];
  bit              shown_last  [2];
  bit              moving  [2];

  int unsigned     burst_count = 0;

  initial begin
    clear();
  end

  function automatic void clear();
    for (int t = 0; t < 16; t++) begin
      busy[t]    = 0;
      port[t]    = -1;
      sent[t]    = 0;
      limit[t]   = UNIT_BEATS;
      spacing[t] = 1;
      next[t]    = 0;
    end
    waiting.delete();
    for (int p = 0; p < 2; p++) begin
      active[p].delete();
      strays[p].delete();
      shown[p]       = 0;
      moving[p]      = 0;
      last_served[p] = -1;
    end
  endfunction

  // --------------------------------------------------------------------------
  //  Test controls
  // --------------------------------------------------------------------------

  function automatic int unsigned outstanding();
    int unsigned count;

    count = 0;
    for (int t = 0; t < 16; t++) begin
      count += busy[t];
    end
    return count;
  endfunction

  // Put a requested tag on a port, at the front to serve it next
  function automatic void send(int unsigned tag, int unsigned to, bit front = 0,
                     int unsigned gap = 1, int unsigned beats = UNIT_BEATS);
    if (!busy[tag]) begin
      fail($sformatf("testbench sends tag %0d, which has no request", tag));
      return;
    end
    limit[tag]   = beats;
    spacing[tag] = gap;
    if (port[tag] < 0) begin
      foreach (waiting[i]) begin
        if (waiting[i] == tag) begin
          waiting.delete(i);
          break;
        end
      end
      port[tag] = int'(to);
      if (front) begin
        active[to].push_front(tag);
      end else begin
        active[to].push_back(tag);
      end
    end
  endfunction

  function automatic void add_stray(int unsigned tag, int unsigned to);
    strays[to].push_back(tag);
  endfunction

  function automatic int unsigned strays_pending();
    int unsigned count;

    count = strays[0].size() + strays[1].size();
    for (int p = 0; p < 2; p++) begin
      count += (shown[p] && shown_stray[p]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  //  Beat choice
  // --------------------------------------------------------------------------

  function automatic bit ready_to_send(int unsigned tag, longint unsigned upcoming);
    return sent[tag] < limit[tag] && next[tag] <= upcoming;
  endfunction

  function automatic int choose(int p, longint unsigned upcoming);
    int candidates [$];
    int start;
    int count;

    count = (active[p].size() < interleave) ? active[p].size() : int'(interleave);
    if (pick == PICK_FIRST) begin
      for (int i = 0; i < active[p].size(); i++) begin
        if (ready_to_send(active[p][i], upcoming)) begin
          return int'(active[p][i]);
        end
      end
      return -1;
    end

    for (int i = 0; i < count; i++) begin
      if (ready_to_send(active[p][i], upcoming)) begin
        candidates.push_back(int'(active[p][i]));
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (pick == PICK_RANDOM) begin
      return candidates[random.below(candidates.size())];
    end

    start = 0;
    foreach (candidates[i]) begin
      if (candidates[i] == last_served[p]) begin
        start = i + 1;
      end
    end
    return candidates[start % candidates.size()];
  endfunction

  function automatic int unsigned port_for(int unsigned tag);
    case (port_policy)
      PORT_ZERO:      return 0;
      PORT_ONE:       return 1;
      PORT_ALTERNATE: return (number[tag] / 4) % 2;
      default:        return random.below(2);
    endcase
  endfunction

  function automatic void release_batch(longint unsigned upcoming);
    int unsigned ready_count;
    int unsigned count;

    ready_count = 0;
    foreach (waiting[i]) begin
      ready_count += (due[waiting[i]] <= upcoming);
    end
    if (ready_count == 0) begin
      return;
    end
    if (ready_count < batch && !(board.requests >= board.request_limit && ready_count == waiting.size())) begin
      return;
    end
    count = (ready_count < batch) ? ready_count : batch;
    for (int i = 0; i < int'(count); i++) begin
      int unsigned tag;
      int unsigned to;

      tag       = waiting.pop_front();
      to        = (i < int'(count) / 2) ? 0 : 1;
      port[tag] = int'(to);
      active[to].push_back(tag);
    end
  endfunction

  // --------------------------------------------------------------------------
  //  Requests and completions
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    longint unsigned upcoming;
    bit              ready;
    unit_t           unit_data;
    int              unit_number;
    int unsigned     tag;
    int              chosen;
    int unsigned     to;
    bit              cpl_ready [2];

    upcoming = edges + 1;
    if (rst_n !== 1'b1 || random == null) begin
      rdq_ready = 1'b0;
      clear();
      drive_ports();
    end else begin

      // rdq
      ready     = next_ready(random, ready_mode, ready_percent, rdq_ready, burst_count);
      rdq_ready = ready;
      if (rdq_valid === 1'b1 && ready) begin
        unit_number = board.request_taken(rdq_drive, rdq_unit, rdq_tag, upcoming, unit_data);
        taken++;
        if (unit_number >= 0) begin
          tag = rdq_tag;
          if (busy[tag]) begin
            fail($sformatf("rdq reissues tag %0d at edge %0d while %0d of its beats are still due",
                           tag, upcoming, UNIT_BEATS - sent[tag]));
          end
          busy[tag]    = 1;
          number[tag]  = unit_number;
          data[tag]    = unit_data;
          sent[tag]    = 0;
          limit[tag]   = UNIT_BEATS;
          spacing[tag] = 1;
          next[tag]    = 0;
          port[tag]    = -1;
          due[tag]     = upcoming + random.between(latency_low, latency_high);
          waiting.push_back(tag);
        end
      end

      // Port choice for requests whose latency has passed
      if (automatic_mode && batch != 0) begin
        release_batch(upcoming);
      end else if (automatic_mode) begin
        for (int i = 0; i < waiting.size(); i++) begin
          tag = waiting[i];
          if (due[tag] <= upcoming) begin
            to = port_for(tag);
            if (active[to].size() < interleave) begin
              port[tag] = int'(to);
              active[to].push_back(tag);
              waiting.delete(i);
              i--;
            end
          end
        end
      end

      cpl_ready[0] = (cpl0_tready === 1'b1);
      cpl_ready[1] = (cpl1_tready === 1'b1);

      for (int p = 0; p < 2; p++) begin
        if (moving[p]) begin
          shown[p] = 0;
        end
        if (!shown[p]) begin
          if (strays[p].size() != 0) begin
            shown[p]       = 1;
            shown_stray[p] = 1;
            shown_tag[p]   = strays[p].pop_front();
            shown_data[p]  = random.beat();
            shown_last[p]  = random.chance(50);
          end else if (!random.chance(gap_percent)) begin
            chosen = choose(p, upcoming);
            if (chosen >= 0) begin
              tag            = chosen;
              shown[p]       = 1;
              shown_stray[p] = 0;
              shown_tag[p]   = tag;
              shown_data[p]  = data[tag][sent[tag]];
              shown_last[p]  = (sent[tag] == UNIT_BEATS - 1);
              last_served[p] = chosen;
            end
          end
        end

        moving[p] = shown[p] && cpl_ready[p];
        if (shown[p] && !cpl_ready[p]) begin
          stalls[p]++;
        end
        if (moving[p]) begin
          if (shown_stray[p]) begin
            strays_taken++;
          end else begin
            tag = shown_tag[p];
            board.completion_accepted(number[tag], sent[tag], upcoming);
            beats_taken++;
            sent[tag]++;
            next[tag] = upcoming + spacing[tag];
            if (sent[tag] == UNIT_BEATS) begin
              busy[tag] = 0;
              port[tag] = -1;
              for (int i = 0; i < active[p].size(); i++) begin
                if (active[p][i] == tag) begin
                  active[p].delete(i);
                  break;
                end
              end
            end
          end
        end
      end
      drive_ports();
    end
  end

  function automatic void drive_ports();
    cpl0_tvalid = shown[0];
    cpl0_tdata  = shown[0] ? shown_data[0] : '0;
    cpl0_tlast  = shown[0] && shown_last[0];
    cpl0_tid    = shown[0] ? shown_tag[0][3:0] : 4'h0;
    cpl1_tvalid = shown[1];
    cpl1_tdata  = shown[1] ? shown_data[1] : '0;
    cpl1_tlast  = shown[1] && shown_last[1];
    cpl1_tid    = shown[1] ? shown_tag[1][3:0] : 4'h0;
  endfunction

endmodule
