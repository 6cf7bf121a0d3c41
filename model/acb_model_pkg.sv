// Bonder reference model

package acb_model_pkg;

  localparam int LINKS = 8;
  localparam int LANES = 8;
  localparam int CONTAINERS = 16;
  localparam int STRIPE_BEATS = 16;
  localparam int BASIC_FRAMES = 256;
  localparam int MAX_SAMPLES = 180;
  localparam int MAX_IQ_BITS = 5760;
  localparam int ALIGN_MARGIN = 36;
  localparam int PACKER_DELAY = 20;

  localparam logic [7:0] START_CODE = 8'hBC;
  localparam logic [7:0] START_CTRL = 8'h01;

  localparam logic [1:0] STATE_HUNTING = 2'b00;
  localparam logic [1:0] STATE_LOCKED = 2'b01;
  localparam logic [1:0] STATE_LOST = 2'b11;

  // Stimulus requests to a link source
  typedef enum int {
    SOURCE_END,
    SOURCE_CLOCK,
    SOURCE_STOP,
    SOURCE_BEGIN,
    SOURCE_RESTART,
    SOURCE_SPURIOUS,
    SOURCE_SKIP
  } source_request_t;

  // Line rates
  typedef enum logic {
    RATE_HIGH = 1'b0,
    RATE_LOW = 1'b1
  } rate_t;

  function automatic int frame_words(rate_t rate);
    return (rate == RATE_HIGH) ? 96 : 32;
  endfunction

  function automatic int control_words(rate_t rate);
    return (rate == RATE_HIGH) ? 6 : 2;
  endfunction

  function automatic int iq_words(rate_t rate);
    return frame_words(rate) - control_words(rate);
  endfunction

  function automatic int iq_bits(rate_t rate);
    return 64 * iq_words(rate);
  endfunction

  function automatic int hyperframe_words(rate_t rate);
    return BASIC_FRAMES * frame_words(rate);
  endfunction

  // Word clock as a fraction of a picosecond, 1e6 / 368.64 and 1e6 / 122.88
  function automatic longint period_numerator(rate_t rate);
    return 64'd390625;
  endfunction

  function automatic longint period_denominator(rate_t rate);
    return (rate == RATE_HIGH) ? 64'd144 : 64'd48;
  endfunction

  function automatic real word_period_ps(rate_t rate);
    return real'(period_numerator(rate)) / real'(period_denominator(rate));
  endfunction

  function automatic real hyperframe_ps(rate_t rate);
    return word_period_ps(rate) * real'(hyperframe_words(rate));
  endfunction

  // Container table
  typedef struct packed {
    logic enable;
    logic [7:0] length;
    logic [12:0] start;
  } container_t;

  typedef container_t [CONTAINERS-1:0] container_table_t;

  function automatic logic [31:0] container_register(container_t entry);
    return {entry.enable, 7'd0, entry.length, 3'd0, entry.start};
  endfunction

  function automatic container_t container(int start, int length);
    container_t entry;
    entry.enable = 1'b1;
    entry.length = 8'(length);
    entry.start = 13'(start);
    return entry;
  endfunction

  // Fill the IQ block with back-to-back containers of near-equal length
  function automatic container_table_t full_table(rate_t rate, int entries);
    container_table_t table_out;
    int samples;
    int start;
    int length;
    table_out = '0;
    samples = iq_bits(rate) / 32;
    start = 0;
    for (int k = 0; k < entries; k++) begin
      length = samples / entries + ((k < samples % entries) ? 1 : 0);
      table_out[k] = container(start, length);
      start += 32 * length;
    end
    return table_out;
  endfunction

  // Samples of a basic frame
  function automatic int frame_sample_count(container_table_t table_in);
    int count;
    count = 0;
    for (int k = 0; k < CONTAINERS; k++) begin
      if (table_in[k].enable) begin
        count += int'(table_in[k].length);
      end
    end
    return (count > MAX_SAMPLES) ? MAX_SAMPLES : count;
  endfunction

  // IQ bit position of every sample of a basic frame
  typedef struct {
    int count;
    int position [MAX_SAMPLES];
  } sample_map_t;

  function automatic sample_map_t sample_map(rate_t rate, container_table_t table_in);
    sample_map_t map;
    map.count = 0;
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      map.position[i] = 0;
    end
    for (int k = 0; k < CONTAINERS; k++) begin
      if (table_in[k].enable) begin
        for (int i = 0; i < int'(table_in[k].length); i++) begin
          if (map.count < MAX_SAMPLES) begin
            map.position[map.count] = int'(table_in[k].start) + 32 * i;
            map.count++;
          end
        end
      end
    end
    return map;
  endfunction

  // Check that a table follows the rules for software
  function automatic bit table_legal(rate_t rate, container_table_t table_in);
    int next_free;
    next_free = 0;
    for (int k = 0; k < CONTAINERS; k++) begin
      if (table_in[k].enable) begin
        if (int'(table_in[k].start) < next_free) begin
          return 1'b0;
        end
        next_free = int'(table_in[k].start) + 32 * int'(table_in[k].length);
        if (next_free > iq_bits(rate)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Self-identifying sample
  function automatic logic [31:0] sample_value(int link, int hyperframe, int frame, int index);
    logic [7:0] check;
    check = 8'(index) ^ 8'(frame) ^ {5'(hyperframe), 3'(link)} ^ 8'h69;
    return {3'(link), 5'(hyperframe), 8'(frame), 8'(index), check};
  endfunction

  function automatic logic [63:0] filler_word(int link, int frame, int word);
    return {16'hE5E5, 8'(link), 8'(frame), 16'(word), 16'hA55A};
  endfunction

  // IQ block of one basic frame, samples placed by the map
  function automatic logic [MAX_IQ_BITS-1:0] iq_block(rate_t rate, sample_map_t map, int link, int hyperframe,
                                                     int frame);
    logic [MAX_IQ_BITS-1:0] block;
    for (int w = 0; w < MAX_IQ_BITS / 64; w++) begin
      block[64*w +: 64] = filler_word(link, frame, w);
    end
    for (int j = 0; j < map.count; j++) begin
      block[map.position[j] +: 32] = sample_value(link, hyperframe, frame, j);
    end
    return block;
  endfunction

  // Control word of a basic frame
  function automatic logic [71:0] control_word(int link, int hyperframe, int frame, int word);
    logic [63:0] data;
    logic [7:0] ctrl;
    data = {8'hC0, 8'(link), 8'(hyperframe), 8'(frame), 8'(word), 16'h5AC3, 8'h1C};
    ctrl = 8'h00;
    if (word == 0 && frame == 0) begin
      data[7:0] = START_CODE;
      ctrl = START_CTRL;
    end

    // Send the code byte without its control flag in some basic frames, which the framer must ignore
    if (word == 0 && frame % 16 == 8) begin
      data[7:0] = START_CODE;
    end
    return {ctrl, data};
  endfunction

  // Stripe table
  typedef struct packed {
    logic valid;
    logic [2:0] link;
    logic [1:0] lane;
  } lane_field_t;

  typedef struct packed {
    logic [7:0] advance;
    lane_field_t [LANES-1:0] lanes;
  } stripe_beat_t;

  typedef struct packed {
    logic [3:0] last;
    logic [16:0] hyperframe_beats;
    stripe_beat_t [STRIPE_BEATS-1:0] beats;
  } stripe_t;

  function automatic lane_field_t lane_field(int link, int lane);
    lane_field_t field;
    field.valid = 1'b1;
    field.link = 3'(link);
    field.lane = 2'(lane);
    return field;
  endfunction

  function automatic logic [31:0] stripe_a(stripe_beat_t beat);
    return {8'd0, beat.lanes[3], beat.lanes[2], beat.lanes[1], beat.lanes[0]};
  endfunction

  function automatic logic [31:0] stripe_b(stripe_beat_t beat);
    return {beat.advance, beat.lanes[7], beat.lanes[6], beat.lanes[5], beat.lanes[4]};
  endfunction

  // Words of a hyperframe for a link, with the last one partly filled
  function automatic int hyperframe_sram_words(int frame_samples);
    return (BASIC_FRAMES * frame_samples + 3) / 4;
  endfunction

  // Four beats a word for every link at the same rate
  function automatic stripe_t uniform_stripe(int frame_samples);
    stripe_t stripe;
    stripe = '0;
    stripe.last = 4'd3;
    stripe.hyperframe_beats = 17'(4 * hyperframe_sram_words(frame_samples));
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < LANES; s++) begin
        stripe.beats[b].lanes[s] = lane_field(s, b);
      end
    end
    stripe.beats[3].advance = 8'hFF;
    return stripe;
  endfunction

  // Twelve beats, the low-rate links in every third beat
  function automatic stripe_t mixed_stripe(logic [7:0] low_links);
    stripe_t stripe;
    stripe = '0;
    stripe.last = 4'd11;
    stripe.hyperframe_beats = 17'(4 * hyperframe_sram_words(180));
    for (int b = 0; b < 12; b++) begin
      for (int s = 0; s < LANES; s++) begin
        if (!low_links[s]) begin
          stripe.beats[b].lanes[s] = lane_field(s, b % 4);
        end else if (b % 3 == 0) begin
          stripe.beats[b].lanes[s] = lane_field(s, b / 3);
        end
      end
      if (b % 4 == 3) begin
        stripe.beats[b].advance = ~low_links;
      end
    end
    stripe.beats[11].advance = 8'hFF;
    return stripe;
  endfunction

  // Expected contents of a lane in beat k of a hyperframe
  typedef struct packed {
    logic valid;
    logic [2:0] link;
    logic [31:0] word;
    logic [1:0] lane;
  } lane_expect_t;

  function automatic int advances_before(stripe_t stripe, int link, int beats);
    int count;
    count = 0;
    for (int b = 0; b < beats; b++) begin
      count += int'(stripe.beats[b].advance[link]);
    end
    return count;
  endfunction

  function automatic lane_expect_t beat_lane(stripe_t stripe, int k, int lane);
    lane_expect_t expect_out;
    lane_field_t field;
    int length;
    int b;
    length = int'(stripe.last) + 1;
    b = k % length;
    field = stripe.beats[b].lanes[lane];
    expect_out.valid = field.valid;
    expect_out.link = field.link;
    expect_out.lane = field.lane;
    expect_out.word = 32'((k / length) * advances_before(stripe, int'(field.link), length)
                          + advances_before(stripe, int'(field.link), b));
    return expect_out;
  endfunction

  // Sample in a lane, the packer restarting at every hyperframe
  typedef struct packed {
    logic pad;
    logic [8:0] frame;
    logic [7:0] index;
  } sample_ref_t;

  function automatic sample_ref_t sample_at(int frame_samples, int word, int lane);
    sample_ref_t ref_out;
    int n;
    n = 4 * word + lane;
    ref_out.pad = (frame_samples == 0) || (n >= BASIC_FRAMES * frame_samples);
    ref_out.frame = ref_out.pad ? 9'd0 : 9'(n / frame_samples);
    ref_out.index = ref_out.pad ? 8'd0 : 8'(n % frame_samples);
    return ref_out;
  endfunction

  function automatic logic [31:0] expected_lane(int link, int hyperframe, int frame_samples, int word, int lane);
    sample_ref_t sample;
    sample = sample_at(frame_samples, word, lane);
    if (sample.pad) begin
      return 32'd0;
    end
    return sample_value(link, hyperframe, int'(sample.frame), int'(sample.index));
  endfunction

  // Line word, counted from word 0 of the hyperframe, in which sample n ends
  function automatic int sample_end_word(rate_t rate, sample_map_t map, int n);
    int frame;
    int index;
    frame = n / map.count;
    index = n % map.count;
    return frame * frame_words(rate) + control_words(rate) + (map.position[index] + 31) / 64;
  endfunction

  // Extra delay of the first SRAM word of a hyperframe against a full IQ block
  function automatic int first_word_reserve(rate_t rate, sample_map_t map, real core_period_ps);
    sample_map_t full;
    int extra;
    if (map.count == 0) begin
      return 0;
    end
    full = sample_map(rate, full_table(rate, 1));
    extra = sample_end_word(rate, map, 3) - sample_end_word(rate, full, 3);
    if (extra <= 0) begin
      return 0;
    end
    return $rtoi($ceil(real'(extra) * word_period_ps(rate) / core_period_ps));
  endfunction

  // Longest gap between completed SRAM words, in core cycles, plus the pipeline delay
  function automatic int wait_limit(rate_t rate, sample_map_t map, real core_period_ps);
    int samples;
    int words;
    int previous;
    int done;
    int gap;
    int next_first;
    if (map.count == 0) begin
      return 0;
    end
    samples = BASIC_FRAMES * map.count;
    words = (samples + 3) / 4;
    previous = sample_end_word(rate, map, (samples < 4) ? samples - 1 : 3);
    gap = 0;
    for (int k = 1; k < words; k++) begin
      done = sample_end_word(rate, map, (4 * k + 3 < samples) ? 4 * k + 3 : samples - 1);
      if (4 * k + 3 >= samples) begin
        done = hyperframe_words(rate) + sample_end_word(rate, map, 0);
      end
      if (done - previous > gap) begin
        gap = done - previous;
      end
      previous = done;
    end
    next_first = hyperframe_words(rate) + sample_end_word(rate, map, (samples < 4) ? samples - 1 : 3);
    if (next_first - previous > gap) begin
      gap = next_first - previous;
    end
    return $rtoi($ceil(real'(gap) * word_period_ps(rate) / core_period_ps)) + PACKER_DELAY;
  endfunction

endpackage
