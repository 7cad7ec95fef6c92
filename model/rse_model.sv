// ============================================================================
//  rse_model.sv                    Reference model of striping and playback
// ============================================================================

package rse_model;

  // --------------------------------------------------------------------------
  //  Types
  // --------------------------------------------------------------------------

  localparam int unsigned UNIT_BEATS = 16;
  localparam int unsigned TAGS       = 16;

  typedef logic [255:0]       beat_t;
  typedef logic [15:0][255:0] unit_t;

  typedef struct {
    int unsigned drive;
    int unsigned index;
    int unsigned stripe;
    int          number;        // data unit number, -1 for parity
    unit_t       data;
  } stored_unit_t;

  typedef struct {
    int unsigned drive;
    int unsigned index;
    int unsigned tag;
  } read_request_t;

  // --------------------------------------------------------------------------
  //  Stripe layout
  // --------------------------------------------------------------------------

  function automatic int unsigned parity_drive(int unsigned drives, int unsigned stripe);
    return drives - 1 - (stripe % drives);
  endfunction

  function automatic int unsigned data_drive(int unsigned drives, int unsigned stripe,
                                             int unsigned position);
    return (parity_drive(drives, stripe) + 1 + position) % drives;
  endfunction

  function automatic logic [31:0] id_value(int unsigned drives);
    return {16'h5253, 8'h01, drives[7:0]};
  endfunction

  function automatic string unit_name(stored_unit_t entry);
    if (entry.number < 0) begin
      return $sformatf("parity of stripe %0d (drive %0d, index 0x%08h)",
                       entry.stripe, entry.drive, entry.index);
    end
    return $sformatf("data unit %0d of stripe %0d (drive %0d, index 0x%08h)",
                     entry.number, entry.stripe, entry.drive, entry.index);
  endfunction

  // ==========================================================================
  //  Drive contents
  // ==========================================================================

  class rse_drive_image;

    unit_t contents [longint unsigned];

    static function longint unsigned key(int unsigned drive, int unsigned index);
      return {drive, index};
    endfunction

    function void store(int unsigned drive, int unsigned index, unit_t data);
      contents[key(drive, index)] = data;
    endfunction

    function bit holds(int unsigned drive, int unsigned index);
      return contents.exists(key(drive, index));
    endfunction

    function unit_t fetch(int unsigned drive, int unsigned index);
      if (!contents.exists(key(drive, index))) begin
        return '0;
      end
      return contents[key(drive, index)];
    endfunction

  endclass

  // ==========================================================================
  //  Recording
  // ==========================================================================

  // Units are produced in the order a drive must receive them: a data unit
  // when its sixteenth beat is taken, the parity unit when its stripe closes.
  class rse_record_model;

    int unsigned  drives;
    int unsigned  base;
    int unsigned  beats;
    int unsigned  packets;
    int unsigned  units;
    bit           finished;

    unit_t        open_unit;
    int unsigned  open_beats;
    unit_t        parity;

    stored_unit_t produced [$];
    stored_unit_t history  [$];

    function new(int unsigned drive_count, int unsigned first_index);
      drives          = drive_count;
      base            = first_index;
      this.beats      = 0;
      this.packets    = 0;
      this.units      = 0;
      this.finished   = 0;
      this.open_unit  = '0;
      this.open_beats = 0;
      this.parity     = '0;
    endfunction

    function int unsigned stripe_units();
      return drives - 1;
    endfunction

    // Ingest beat taken
    function void take(beat_t data, bit last);
      open_unit[open_beats] = data;
      open_beats++;
      beats++;
      if (last) begin
        packets++;
      end
      if (open_beats == UNIT_BEATS) begin
        close_unit();
      end
    endfunction

    // Stop: pad the open unit, close the open stripe
    function void finish();
      if (finished) begin
        return;
      end
      if (open_beats != 0) begin
        close_unit();
      end
      if (units % stripe_units() != 0) begin
        close_stripe(units / stripe_units());
      end
      finished = 1;
    endfunction

    function void close_unit();
      stored_unit_t entry;
      int unsigned  stripe;
      int unsigned  position;

      stripe   = units / stripe_units();
      position = units % stripe_units();

      entry.drive  = data_drive(drives, stripe, position);
      entry.index  = base + stripe;
      entry.stripe = stripe;
      entry.number = int'(units);
      entry.data   = open_unit;
      emit(entry);

      parity     = (position == 0) ? open_unit : (parity ^ open_unit);
      units++;
      open_unit  = '0;
      open_beats = 0;

      if (position == stripe_units() - 1) begin
        close_stripe(stripe);
      end
    endfunction

    function void close_stripe(int unsigned stripe);
      stored_unit_t entry;

      entry.drive  = parity_drive(drives, stripe);
      entry.index  = base + stripe;
      entry.stripe = stripe;
      entry.number = -1;
      entry.data   = parity;
      emit(entry);
      parity = '0;
    endfunction

    function void emit(stored_unit_t entry);
      produced.push_back(entry);
      history.push_back(entry);
    endfunction

    // Expected sequence of one drive
    function void drive_sequence(int unsigned drive, ref stored_unit_t order [$]);
      order.delete();
      foreach (history[i]) begin
        if (history[i].drive == drive) begin
          order.push_back(history[i]);
        end
      end
    endfunction

  endclass

  // ==========================================================================
  //  Playback
  // ==========================================================================

  class rse_playback_model;

    int unsigned drives;
    int unsigned base;
    int unsigned count;

    function new(int unsigned drive_count, int unsigned first_index, int unsigned units);
      drives = drive_count;
      base   = first_index;
      count  = units;
    endfunction

    function read_request_t request(int unsigned number);
      read_request_t result;
      int unsigned   stripe;
      int unsigned   position;

      stripe          = number / (drives - 1);
      position        = number % (drives - 1);
      result.drive    = data_drive(drives, stripe, position);
      result.index    = base + stripe;
      result.tag      = number % TAGS;
      return result;
    endfunction

    function unit_t expected_unit(rse_drive_image image, int unsigned number);
      read_request_t where;

      where = request(number);
      return image.fetch(where.drive, where.index);
    endfunction

    // Units on pb after a stop, given the beats already sent when it acts
    function int unsigned units_after_stop(longint unsigned beats_sent);
      return int'((beats_sent + UNIT_BEATS - 1) / UNIT_BEATS);
    endfunction

  endclass

endpackage
