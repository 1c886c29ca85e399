// Shared state of the chip testbench: memory, random numbers, error count
package chip_tb_pkg;

  // Memory image
  bit [31:0] words [bit [29:0]];
  bit        written [bit [29:0]];

  function automatic bit [31:0] background(bit [29:0] word_address);
    bit [31:0] address = {word_address, 2'b00};
    return (address ^ 32'hA5A5_A5A5) * 32'h9E37_79B1;
  endfunction

  function automatic bit [31:0] read_word(bit [29:0] word_address);
    return words.exists(word_address) ? words[word_address] : background(word_address);
  endfunction

  function automatic void write_word(bit [29:0] word_address, bit [31:0] data, bit [3:0] mask);
    bit [31:0] value = read_word(word_address);
    for (int i = 0; i < 4; i++)
      if (mask[i]) value[8*i +: 8] = data[8*i +: 8];
    words[word_address] = value;
    written[word_address] = 1'b1;
  endfunction

  // Two beats of a line, lower-addressed half first
  function automatic bit [63:0] line_beat(bit [29:0] word_address, int beat);
    bit [29:0] base = {word_address[29:2], 2'b00} + 30'(2 * beat);
    return {read_word(base + 30'd1), read_word(base)};
  endfunction

  function automatic void load_image(string path);
    int file = $fopen(path, "r");
    bit [31:0] address;
    bit [31:0] data;
    if (file == 0) $fatal(1, "cannot open memory image %s", path);
    while ($fscanf(file, "%h %h", address, data) == 2)
      words[address[31:2]] = data;
    $fclose(file);
  endfunction

  function automatic void dump_written(string path);
    int file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    foreach (written[word_address])
      $fdisplay(file, "%08x %08x", {word_address, 2'b00}, words[word_address]);
    $fclose(file);
  endfunction

  // xorshift64, so a seed gives the same run on every simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random(0, 1));
  endfunction

  // Uniform in [low, high]
  function automatic int random(int low, int high = 0);
    bit [63:0] x = random_state;
    bit [63:0] span = 64'(unsigned'(high - low + 1));
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state = x;
    if (high <= low) return low;
    return low + int'(x % span);
  endfunction

  function automatic bit chance(int percent);
    return random(0, 99) < percent;
  endfunction

  // Home link state by hart, kept by the monitors for the test sequences
  localparam int MAX_HARTS = 16;

  int        link_outstanding    [MAX_HARTS];
  int        link_transfers      [MAX_HARTS];
  int        link_uncached_reads [MAX_HARTS];
  int        link_uncached_writes[MAX_HARTS];
  int        link_stale          [MAX_HARTS];
  int        link_beats_in_reset [MAX_HARTS];
  int        link_reissued       [MAX_HARTS];
  bit [29:0] link_aborted        [MAX_HARTS][$];
  bit [29:0] link_last_addr      [MAX_HARTS];
  bit        link_last_write     [MAX_HARTS];
  longint    link_last_cycle     [MAX_HARTS];
  longint    link_release_cycle  [MAX_HARTS];
  bit        link_first_seen     [MAX_HARTS];
  bit [29:0] link_first_addr     [MAX_HARTS];
  bit        link_first_write    [MAX_HARTS];
  longint    link_first_cycle    [MAX_HARTS];
  longint    link_first_valid_cycle [MAX_HARTS];
  int        chain_transfers;

  // Event port state by hart, kept by the event monitors
  int        event_counted                  [MAX_HARTS][4];
  int        event_samples_exact            [MAX_HARTS];
  int        event_samples_bounded          [MAX_HARTS];
  int        event_exact_since_core_reset   [MAX_HARTS];
  int        event_exact_since_uncore_reset [MAX_HARTS];
  int        event_split_reads              [MAX_HARTS];
  string     event_inject;

  function automatic void clear_link_state();
    for (int h = 0; h < MAX_HARTS; h++) begin
      link_outstanding[h] = 0;
      link_transfers[h] = 0;
      link_uncached_reads[h] = 0;
      link_uncached_writes[h] = 0;
      link_stale[h] = 0;
      link_beats_in_reset[h] = 0;
      link_reissued[h] = 0;
      link_aborted[h].delete();
      link_first_seen[h] = 1'b0;
      link_first_valid_cycle[h] = 0;
      event_counted[h] = '{default: 0};
      event_samples_exact[h] = 0;
      event_samples_bounded[h] = 0;
      event_exact_since_core_reset[h] = 0;
      event_exact_since_uncore_reset[h] = 0;
      event_split_reads[h] = 0;
    end
    chain_transfers = 0;
  endfunction

  // Errors and the cycle count used in messages
  int     errors;
  longint cycle;
  bit     checks_on;

  // Nothing is known before the first reset has reached every register
  function automatic void error(string message);
    if (!checks_on) return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

endpackage
