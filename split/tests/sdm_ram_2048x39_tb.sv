`timescale 1ns/1ps

module sdm_ram_2048x39_tb;

  localparam real HALF_NS = 0.5;
  localparam int BANKS = 4;
  localparam int MACROS = 5;
  localparam int ROWS = 2048;
  localparam int HOLD_CYCLES = 64;
  localparam int SAME_ROW_TRIALS = 256;
  localparam int RANDOM_CYCLES = 8000;
  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int DELAYS [6] = '{16, 511, 512, 513, 1024, 2040};

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [10:0] address = '0;
  logic [38:0] write_data = '0;
  logic [38:0] read_data;
  logic [38:0] reference_data;

  sdm_ram_2048x39 dut (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_data)
  );

  fakeram7_2048x39 reference (
    .rd_out (reference_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

  always #(HALF_NS) clk = !clk;

  // results
  int    cycle = 0;
  int    faults = 0;
  string first_reason = "";
  int    read_checks = 0;
  int    gate_checks = 0;
  int    clock_checks = 0;
  int    low_cycles = 0;
  int    bank_accesses [BANKS] = '{default: 0};
  bit    comparing = 1'b0;
  int    seed = 1;

  function automatic void fail(input string reason);
    if (faults == 0)
      first_reason = reason;
    if (faults < MAX_REPORTS)
      $error("unit: %s", reason);
    faults++;
  endfunction

  // bank probes
  logic              gate_enable [BANKS];
  logic              gate_clk [BANKS];
  logic [MACROS-1:0] macro_enable [BANKS];
  logic [MACROS-1:0] macro_clk [BANKS];
  int                gate_pulses [BANKS] = '{default: 0};
  int                macro_pulses [BANKS][MACROS] = '{default: '{default: 0}};

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign gate_enable[b] = dut.g_bank[b].u_gate.enable;
    assign gate_clk[b] = dut.g_bank[b].u_gate.gated_clk;

    always @(posedge gate_clk[b])
      gate_pulses[b]++;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      assign macro_enable[b][m] = dut.g_bank[b].g_macro[m].u_macro.ce_in;
      assign macro_clk[b][m] = dut.g_bank[b].g_macro[m].u_macro.clk;

      always @(posedge macro_clk[b][m])
        macro_pulses[b][m]++;
    end
  end

  // gate enables at each edge
  logic edge_enable;
  logic edge_access [BANKS] = '{default: 1'b0};

  always @(posedge clk) begin
    cycle++;
    edge_enable = enable;
    if (!enable)
      low_cycles++;
    for (int b = 0; b < BANKS; b++) begin
      edge_access[b] = enable && address[1:0] == 2'(b);
      gate_checks++;
      if (!enable && (gate_enable[b] !== 1'b0 || macro_enable[b] !== '0))
        fail($sformatf("gate of bank %0d open while enable is low, cycle %0d, address %h (gate %b, macros %b)",
                       b, cycle, address, gate_enable[b], macro_enable[b]));
      else if (gate_enable[b] !== edge_access[b] || macro_enable[b] !== {MACROS{edge_access[b]}})
        fail($sformatf("gate of bank %0d is %b and its macros %b for address %h, cycle %0d",
                       b, gate_enable[b], macro_enable[b], address, cycle));
      if (edge_access[b])
        bank_accesses[b]++;
    end
  end

  // exactly one gated edge for each access, counted half a cycle later
  int gate_seen [BANKS] = '{default: 0};
  int macro_seen [BANKS][MACROS] = '{default: '{default: 0}};

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      int expected;
      bit wrong;

      expected = edge_access[b] ? 1 : 0;
      wrong = gate_pulses[b] - gate_seen[b] != expected;
      for (int m = 0; m < MACROS; m++)
        wrong |= macro_pulses[b][m] - macro_seen[b][m] != expected;
      clock_checks++;
      if (wrong && edge_enable !== 1'b1)
        fail($sformatf("gate of bank %0d open while enable is low, cycle %0d: its clock pulsed", b, cycle));
      else if (wrong)
        fail($sformatf("clock of bank %0d pulsed %0d times at cycle %0d for %0d accesses", b,
                       gate_pulses[b] - gate_seen[b], cycle, expected));
      gate_seen[b] = gate_pulses[b];
      macro_seen[b] = macro_pulses[b];
    end
  end

  // read_data against the 2048x39
  function automatic void compare(input string when);
    if (!comparing)
      return;
    read_checks++;
    if (read_data !== reference_data)
      fail($sformatf("read_data %h where the 2048x39 gives %h, %s of cycle %0d, address %h, write %b, enable %b",
                     read_data, reference_data, when, cycle, address, write, enable));
  endfunction

  // the outputs are compared after the edge and again after the inputs change, so that a select that
  // follows the address instead of the registered bank shows
  task automatic step(input logic next_enable, input logic next_write, input logic [10:0] next_address,
                      input logic [38:0] next_data);
    @(negedge clk);
    compare("start");
    enable = next_enable;
    write = next_write;
    address = next_address;
    write_data = next_data;
    #(HALF_NS / 2);
    compare("end");
  endtask

  // stimulus
  function automatic logic [38:0] random_word();
    return 39'({$random(seed), $random(seed)});
  endfunction

  function automatic logic [10:0] random_address();
    return 11'($random(seed));
  endfunction

  // enable low as in reset, with the other inputs toggling
  task automatic hold(input int cycles);
    for (int count = 0; count < cycles; count++)
      step(1'b0, count[0], random_address(), random_word());
  endtask

  function automatic logic [38:0] walking_word(input int index);
    logic [38:0] word;
    word = 39'd1 << (index % 39);
    return index[0] ? ~word : word;
  endfunction

  logic [10:0] boundary [$];

  task automatic boundaries();
    boundary.delete();
    for (int center = 0; center <= ROWS; center += ROWS / 4)
      for (int offset = -5; offset < 5; offset++)
        boundary.push_back(11'(center + offset));

    foreach (boundary[index])
      step(1'b1, 1'b1, boundary[index], walking_word(index));
    foreach (boundary[index])
      step(1'b1, 1'b0, boundary[index], random_word());
    for (int index = boundary.size() - 1; index >= 0; index--)
      step(1'b1, 1'b0, boundary[index], random_word());
    foreach (boundary[index])
      step(1'b1, 1'b1, boundary[index], walking_word(index + 1));
    foreach (boundary[index]) begin
      step(1'b1, 1'b0, boundary[index], random_word());
      step(1'b1, 1'b1, boundary[index], {39{index[0]}});
      step(1'b1, 1'b1, boundary[index], ~{39{index[0]}});
    end
    foreach (boundary[index])
      step(1'b1, 1'b0, boundary[index], random_word());
  endtask

  task automatic same_row();
    logic [10:0] row;
    for (int trial = 0; trial < SAME_ROW_TRIALS; trial++) begin
      row = random_address();
      step(1'b1, 1'b1, row, random_word());
      if (trial % 3 == 0)
        step(1'b1, 1'b1, row, random_word());
      if (trial % 4 == 1)
        step(1'b0, 1'b1, row + 11'(trial), random_word());
      step(1'b1, 1'b0, row, random_word());
      step(1'b1, 1'b0, row ^ 11'(1 + trial % 3), random_word());
    end
  endtask

  task automatic random_accesses();
    logic [10:0] next_address = '0;
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      case ($unsigned($random(seed)) % 4)
        0:       next_address = next_address + 11'd4;
        1:       next_address = next_address + 11'd1;
        default: next_address = random_address();
      endcase
      step($unsigned($random(seed)) % 16 != 0, 1'($random(seed)), next_address, random_word());
    end
  endtask

  // the delay line's pointers: a row written in even cycles, one read in odd cycles, enable low in reset
  task automatic delay_line(input int delay);
    logic [10:0] row_count = '0;
    logic [10:0] ram_address = '0;
    logic [10:0] read_distance;
    logic        cycle_odd = 1'b0;

    read_distance = 11'((delay + 1) / 2);
    hold(8);
    for (int count = 0; count < 2 * ROWS; count++) begin
      step(1'b1, !cycle_odd, ram_address, random_word());
      if (cycle_odd) begin
        row_count = row_count + 11'd1;
        ram_address = row_count;
      end else begin
        ram_address = row_count + 11'd5 - read_distance;
      end
      cycle_odd = !cycle_odd;
    end
  endtask

  // sequence
  initial begin
    hold(16);

    for (int row = 0; row < ROWS; row++)
      step(1'b1, 1'b1, 11'(row), random_word());
    comparing = 1'b1;
    for (int row = 0; row < ROWS; row++)
      step(1'b1, 1'b0, 11'(row), random_word());

    hold(HOLD_CYCLES);
    boundaries();
    same_row();
    random_accesses();
    foreach (DELAYS[index])
      delay_line(DELAYS[index]);
    hold(HOLD_CYCLES);
    step(1'b1, 1'b0, '0, '0);
    step(1'b0, 1'b0, '0, '0);
    @(negedge clk);

    foreach (bank_accesses[b])
      if (bank_accesses[b] < ROWS / BANKS)
        fail($sformatf("bank %0d was accessed only %0d times", b, bank_accesses[b]));
    finish_run();
  end

  task automatic finish_run();
    $display("unit: %0d cycles, %0d with enable low, %0d read_data, %0d gate and %0d clock checks, %0d faults",
             cycle, low_cycles, read_checks, gate_checks, clock_checks, faults);
    if (faults > 0)
      $display("UNIT FAIL %s", first_reason);
    else
      $display("UNIT PASS");
    $finish;
  endtask

  initial begin
    #(2 * HALF_NS * WATCHDOG_CYCLES);
    fail($sformatf("watchdog after %0d cycles", cycle));
    finish_run();
  end

endmodule
