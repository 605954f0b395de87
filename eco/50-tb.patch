--- a/tb/order_tracker_tb.sv
+++ b/tb/order_tracker_tb.sv
@@ -25,12 +25,13 @@
   localparam int REG_TIMEOUT = 400;                  // reg_clk cycles
   localparam real RESET_NS = 100.0;
 
-  localparam logic [31:0] ID_EXPECTED = {16'h4F54, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_EXPECTED = {16'h4F54, 8'h02, 8'(LANES)};
   localparam logic [31:0] FLAG_FRAME_ERROR = 32'h01;
   localparam logic [31:0] FLAG_RING_OVERFLOW = 32'h02;
   localparam logic [31:0] FLAG_SPEED_OVERFLOW = 32'h04;
   localparam logic [31:0] FLAG_WRITE_REFUSED = 32'h08;
   localparam logic [31:0] FLAG_SPEED_STARTED = 32'h10;
+  localparam logic [31:0] FLAG_ADDRESS_REFUSED = 32'h20;
 
   localparam int BEATS_FULL = 0;
   localparam int BEATS_PAUSE = 1;
@@ -1650,8 +1651,9 @@
     for (int address = 0; address < 256; address++)
       if (!listed_address(address))
         reg_write_word(8'(address), 32'hFFFF_FFFF);
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after writes to unused addresses");
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
     expect_reset_values("after writes to unused addresses");
-    reg_expect(REG_STATUS, 32'd0, "STATUS after writes to unused addresses");
 
     // Fields and ranges
     for (int check = 0; check < FIELD_CHECKS; check++)
@@ -1669,13 +1671,16 @@
     wait_cycles(4);
     wait_spec_ready();
     reg_expect(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT after a one-beat frame");
-    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS with two flags");
+    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED | FLAG_ADDRESS_REFUSED,
+               "STATUS with three flags");
     reg_write_word(REG_STATUS, 32'd0);
-    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS after writing zero");
+    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED | FLAG_ADDRESS_REFUSED,
+               "STATUS after writing zero");
     reg_write_word(REG_STATUS, FLAG_SPEED_STARTED);
-    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS after writing SPEED_STARTED");
+    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED | FLAG_ADDRESS_REFUSED,
+               "STATUS after writing SPEED_STARTED");
     reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
-    reg_expect(REG_STATUS, FLAG_FRAME_ERROR, "STATUS after clearing WRITE_REFUSED");
+    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_ADDRESS_REFUSED, "STATUS after clearing WRITE_REFUSED");
     reg_write_word(REG_STATUS, 32'hFFFF_FFF7);
     reg_expect(REG_STATUS, 32'd0, "STATUS after clearing FRAME_ERROR");
 
@@ -2072,6 +2077,294 @@
     offset_at_ring_edge();
   endtask
 
+  // ADDRESS_REFUSED
+  // PROBE_IN_RANGE is in range for every writable register and differs from
+  // each reset value, and as a STATUS write it clears FRAME_ERROR and
+  // ADDRESS_REFUSED. All ones clears every flag. A refused write that still
+  // reached some register therefore shows with one of the two.
+  localparam logic [31:0] PROBE_IN_RANGE = 32'h0000_0421;
+  localparam int NAMED_REFUSED = 4;
+  localparam logic [7:0] NAMED_REFUSED_ADDRESS [NAMED_REFUSED] = '{REG_ID, REG_FRAME_COUNT, 8'h24, 8'hFF};
+
+  function automatic bit writable_address(int address);
+    return address >= REG_F0_BASE && address <= REG_STATUS && address % 4 == 0;
+  endfunction
+
+  function automatic logic [7:0] random_refused_address();
+    logic [7:0] address;
+    do
+      address = 8'(random_word());
+    while (writable_address(address));
+    return address;
+  endfunction
+
+  task automatic expect_untouched(logic [31:0] status, int frames, string what);
+    for (int address = 0; address < REG_STATUS; address += 4)
+      reg_expect(8'(address), reset_value(8'(address)), what);
+    reg_expect(REG_STATUS, status, what);
+    reg_expect(REG_FRAME_COUNT, 32'(frames), what);
+  endtask
+
+  task automatic refused_write(logic [7:0] address, logic [31:0] data, logic [31:0] status);
+    reg_write_word(address, data);
+    reg_expect(REG_STATUS, status | FLAG_ADDRESS_REFUSED,
+               $sformatf("STATUS after writing %h to %h", data, address));
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    reg_expect(REG_STATUS, status, $sformatf("STATUS after clearing the flag of %h", address));
+  endtask
+
+  task automatic expect_address_refused(logic [31:0] status, bit refused, string what);
+    if (((status & FLAG_ADDRESS_REFUSED) != 0) != refused)
+      fail($sformatf("%s: STATUS %h, ADDRESS_REFUSED expected %0d", what, status, refused));
+  endtask
+
+  // Each reset at a given reg_clk edge of a refused write or of a STATUS
+  // read with the flag set. An access acknowledged before rst_n is undone by
+  // it, one that rst_n catches earlier is made after the release, and one cut
+  // by reg_rst_n is made again.
+  int refused_writes_undone = 0;
+
+  task automatic sweep_refused_transfer(int variant, bit write, int edges);
+    bit core;
+    bit port;
+    bit kept;
+    logic [31:0] value;
+    logic [31:0] expected;
+    string transfer;
+    transfer = write ? "refused write" : "STATUS read";
+    core = (variant != 1);
+    port = (variant != 0);
+    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
+    if (!write)
+      reg_write_word(REG_ID, 32'd0);
+    repeat (2)
+      @(posedge reg_clk);
+    fork
+      reg_transfer(write, write ? REG_FRAME_COUNT : REG_STATUS, 32'hFFFF_FFFF, 1'b1);
+      begin
+        reset_inside_transfer(core, port, edges);
+        if (core) begin
+          send_single_beat(32'h0001_0001);
+          check_first_beat($sformatf("reset %0d at edge %0d", variant, edges));
+        end
+      end
+    join
+    value = reg_result;
+    kept = !core || (!reg_aborted && sweep_ack_before);
+
+    // The read made after a core reset can meet the FRAME_ERROR of the
+    // beat above, so that flag is left out of it.
+    if (!write && (value & ~FLAG_FRAME_ERROR) !== (kept ? FLAG_ADDRESS_REFUSED : 32'd0))
+      fail($sformatf("reset %0d at edge %0d of a STATUS read: read %h, ADDRESS_REFUSED expected %0d",
+                     variant, edges, value, kept));
+    if (core) begin
+      wait_cycles(4);
+      wait_spec_ready();
+    end
+    expected = core ? FLAG_FRAME_ERROR : 32'd0;
+    if (write ? !(core && !reg_aborted && sweep_ack_before) : !core)
+      expected |= FLAG_ADDRESS_REFUSED;
+    else if (write)
+      refused_writes_undone++;
+    reg_expect(REG_STATUS, expected, $sformatf("STATUS after reset %0d at edge %0d of a %s", variant, edges,
+                                               transfer));
+  endtask
+
+  task automatic test_address_refused();
+    logic [31:0] flags;
+    logic [31:0] status;
+    int length;
+
+    reg_expect(REG_ID, ID_EXPECTED, "ID");
+    reg_expect(REG_STATUS, 32'd0, "STATUS at reset");
+
+    // Reads set no flag
+    for (int address = 0; address < 256; address++)
+      reg_expect(8'(address), listed_address(address) ? reset_value(8'(address)) : 32'd0, "read");
+    reg_expect(REG_STATUS, 32'd0, "STATUS after a read of every address");
+
+    // Other flags first, so that a write that clears them shows
+    send_single_beat(32'h0001_0001);
+    wait_cycles(4);
+    wait_spec_ready();
+    reg_write_word(REG_F0_BASE, 32'd0);
+    flags = FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED;
+    expect_untouched(flags, 1, "before the refused writes");
+
+    // ID, FRAME_COUNT, an unlisted address and the top address
+    for (int named = 0; named < NAMED_REFUSED; named++) begin
+      refused_write(NAMED_REFUSED_ADDRESS[named], PROBE_IN_RANGE, flags);
+      expect_untouched(flags, 1, $sformatf("after a write of %h to %h", PROBE_IN_RANGE,
+                                            NAMED_REFUSED_ADDRESS[named]));
+      refused_write(NAMED_REFUSED_ADDRESS[named], 32'hFFFF_FFFF, flags);
+      expect_untouched(flags, 1, $sformatf("after a write of all ones to %h",
+                                            NAMED_REFUSED_ADDRESS[named]));
+    end
+
+    // Every address, with WRITE_REFUSED clear so that a refused write which
+    // also sets it shows
+    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
+    flags = FLAG_FRAME_ERROR;
+    for (int address = 0; address < 256; address++) begin
+      if (address == REG_STATUS) begin
+        reg_write_word(REG_STATUS, 32'hFFFF_FFC0);
+        reg_expect(REG_STATUS, flags, "STATUS after a write of the bits above the flags");
+      end
+      else if (writable_address(address)) begin
+        reg_write_word(8'(address), PROBE_IN_RANGE);
+        reg_expect(REG_STATUS, flags, $sformatf("STATUS after an in-range write to %h", address));
+        reg_write_word(8'(address), reset_value(8'(address)));
+      end
+      else
+        refused_write(8'(address), PROBE_IN_RANGE, flags);
+    end
+    expect_untouched(flags, 1, "after a write to every address");
+
+    // Out-of-range writes set WRITE_REFUSED alone
+    for (int check = 0; check < FIELD_CHECKS; check++)
+      if (FIELD_CHECK[check].refused) begin
+        reg_write_word(FIELD_CHECK[check].address, FIELD_CHECK[check].data);
+        reg_expect(REG_STATUS, flags | FLAG_WRITE_REFUSED,
+                   $sformatf("STATUS after writing %h to %h", FIELD_CHECK[check].data,
+                             FIELD_CHECK[check].address));
+        reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
+      end
+    expect_untouched(flags, 1, "after the out-of-range writes");
+
+    // Write-one-to-clear
+    reg_write_word(REG_ID, 32'd0);
+    reg_write_word(REG_F0_BASE, 32'd0);
+    flags = FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED | FLAG_ADDRESS_REFUSED;
+    reg_expect(REG_STATUS, flags, "STATUS with three flags");
+    reg_write_word(REG_STATUS, 32'd0);
+    reg_expect(REG_STATUS, flags, "STATUS after writing zero");
+    reg_write_word(REG_STATUS, 32'hFFFF_FFC0);
+    reg_expect(REG_STATUS, flags, "STATUS after writing the bits above the flags");
+    reg_write_word(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED);
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after clearing the other flags");
+    reg_write_word(REG_F0_BASE, 32'd0);
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    reg_expect(REG_STATUS, FLAG_WRITE_REFUSED, "STATUS after clearing ADDRESS_REFUSED");
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    reg_expect(REG_STATUS, FLAG_WRITE_REFUSED, "STATUS after clearing ADDRESS_REFUSED again");
+    reg_write_word(REG_FRAME_COUNT, 32'd0);
+    reg_write_word(REG_STATUS, 32'hFFFF_FFDF);
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after clearing every other bit");
+    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
+    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing every bit");
+
+    // Back to back, the later access decides
+    reg_write_word(REG_ID, 32'd0);
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    reg_expect(REG_STATUS, 32'd0, "STATUS after a refused write and its clear");
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    reg_write_word(REG_ID, 32'd0);
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after a clear and a refused write");
+    reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+
+    // reg_rst_n alone keeps the flag. The read that it cuts is made again
+    // in the first reg_clk cycle after the release.
+    reg_write_word(8'hFF, 32'd0);
+    fork
+      reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b1);
+      begin
+        wait_request_raised();
+        repeat (random_range(0, 6))
+          @(posedge reg_clk);
+        #(real'(random_range(2000, 23000)) / 1000.0);
+        pulse_reset(1'b0, 1'b1, 1'b0);
+      end
+    join
+    if (reg_result !== FLAG_ADDRESS_REFUSED)
+      fail($sformatf("STATUS read across reg_rst_n gave %h", reg_result));
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after reg_rst_n");
+
+    // rst_n alone clears it, and a refused write in the first reg_clk cycle
+    // after the release sets it again
+    wait_cycles(random_range(0, 30));
+    pulse_reset(1'b1, 1'b0, 1'b0);
+    reg_expect(REG_STATUS, 32'd0, "STATUS read first after rst_n");
+    pulse_reset(1'b1, 1'b0, 1'b0);
+    reg_write_word(REG_ID, 32'd0);
+    reg_expect(REG_STATUS, FLAG_ADDRESS_REFUSED, "STATUS after a refused write first after rst_n");
+    reg_expect(REG_ID, ID_EXPECTED, "ID after rst_n");
+
+    // Each reset, and both, at every reg_clk cycle of a refused write and
+    // of a STATUS read
+    length = 0;
+    fork
+      reg_transfer(1'b0, REG_ID, 32'd0, 1'b1);
+      begin
+        wait_request_raised();
+        while (reg_pending) begin
+          @(posedge reg_clk);
+          length++;
+        end
+      end
+    join
+    for (int variant = 0; variant < 3; variant++)
+      for (int write = 0; write < 2; write++)
+        for (int edges = 0; edges <= length + 1; edges++)
+          sweep_refused_transfer(variant, write[0], edges);
+    $display("%0d of %0d refused writes were acknowledged before rst_n and undone by it",
+             refused_writes_undone, 2 * (length + 2));
+
+    // reg_rst_n in mid-traffic keeps the flag
+    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
+    start_traffic();
+    wait_cycles(random_range(500, 2000));
+    reg_write_word(random_refused_address(), random_word());
+    fork
+      reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b1);
+      begin
+        wait_request_raised();
+        repeat (random_range(0, 6))
+          @(posedge reg_clk);
+        #(real'(random_range(2000, 23000)) / 1000.0);
+        pulse_reset(1'b0, 1'b1, 1'b1);
+        wait_traffic_stopped();
+      end
+    join
+    expect_address_refused(reg_result, 1'b1, "STATUS read across reg_rst_n in mid-traffic");
+    reg_read_word(REG_STATUS, status);
+    expect_address_refused(status, 1'b1, "STATUS after reg_rst_n in mid-traffic");
+
+    // Streams and register traffic together, then rst_n in mid-traffic with
+    // a STATUS read in flight
+    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
+    start_traffic();
+    for (int step = 0; step < 6; step++) begin
+      wait_cycles(random_range(50, 400));
+      reg_read_word(REG_STATUS, status);
+      expect_address_refused(status, 1'b0, "STATUS while streams run");
+      reg_write_word(random_refused_address(), random_word());
+      reg_read_word(REG_STATUS, status);
+      expect_address_refused(status, 1'b1, "STATUS after a refused write while streams run");
+      reg_write_word(REG_STATUS, ~FLAG_ADDRESS_REFUSED);
+      reg_read_word(REG_STATUS, status);
+      expect_address_refused(status, 1'b1, "STATUS after clearing the other flags while streams run");
+      reg_write_word(REG_STATUS, FLAG_ADDRESS_REFUSED);
+    end
+    reg_write_word(random_refused_address(), random_word());
+    fork
+      reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b1);
+      begin
+        wait_request_raised();
+        repeat (random_range(0, 9))
+          @(posedge reg_clk);
+        #(real'(random_range(2000, 23000)) / 1000.0);
+        sweep_ack_before = reg_ack_rise_time > reg_req_rise_time;
+        ack_after_core_reset = 0;
+        pulse_reset(1'b1, 1'b0, 1'b1);
+        if (ack_after_core_reset)
+          sweep_ack_before = 1;
+        wait_traffic_stopped();
+      end
+    join
+    expect_address_refused(reg_result, sweep_ack_before, "STATUS read across rst_n in mid-traffic");
+    expect_untouched(32'd0, 0, "after rst_n in mid-traffic");
+  endtask
+
   // MAIN
   string test_name = "workload";
   int seed = 1;
@@ -2119,6 +2412,7 @@
       "descent":        test_descent();
       "steep_descent":  test_steep_descent();
       "offset_back":    test_offset_back();
+      "address_refused": test_address_refused();
       default:          fail({"unknown test ", test_name});
     endcase
     wait_cycles(10);
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [7:0] ADDRESS_PENALTY = 8'h0C;
   localparam logic [7:0] ADDRESS_STATUS = 8'h18;
   localparam logic [31:0] PENALTY_VALUE = 32'h0000_1234;
-  localparam logic [31:0] ID_FIXED = 32'h4F54_0100;                // LANES in bits 7:0
+  localparam logic [31:0] ID_FIXED = 32'h4F54_0200;                // LANES in bits 7:0
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,10 +96,11 @@
                                                  from its start with ``reg_rst_n`` alone while it runs, then each reset and both
                                                  together started in every ``reg_clk`` cycle of a write and of a read, with a
                                                  spectrum beat offered in the first cycle after each ``rst_n``
-registers           ``+test=registers``          reset values, unused addresses, field widths, ranges and ``WRITE_REFUSED``,        DR-8
-                                                 write-one-to-clear ``STATUS``, ``ID`` with ``LANES``, ``FRAME_COUNT``, reset of
-                                                 the configuration by ``rst_n``, the ring bound with ``SAMPLE_OFFSET`` 0, and a
-                                                 ``RING_OVERFLOW`` beat moved through a ``STATUS`` clear a cycle at a time
+registers           ``+test=registers``          reset values, unused addresses (``ADDRESS_REFUSED`` after the writes), field       DR-8
+                                                 widths, ranges and ``WRITE_REFUSED``, write-one-to-clear ``STATUS``, ``ID`` with
+                                                 revision 0x02 and ``LANES``, ``FRAME_COUNT``, reset of the configuration by
+                                                 ``rst_n``, the ring bound with ``SAMPLE_OFFSET`` 0, and a ``RING_OVERFLOW`` beat
+                                                 moved through a ``STATUS`` clear a cycle at a time
 malformed           ``+test=malformed``          malformed case, 8 frames, early ``spec_last`` while the engine follows, a frame   DR-6, DR-7
                     ``+reg_ratio=3``             without ``spec_last``, ``FRAME_ERROR`` and ``FRAME_COUNT`` between frames,
                                                  bit-exact
@@ -125,15 +126,23 @@
 steep_descent       ``+test=steep_descent``      steep_descent case, 8 frames, the shaft falling by 4 candidates a frame, so that
                     ``+reg_ratio=3``             the path to speed 0 takes backpointers of 8 (d = +4, the only backpointer with
                                                  bit 3 set), bit-exact
+address_refused     ``+test=address_refused``    ``ADDRESS_REFUSED`` from every address, alone and with nothing else changed,      revision 0x02
+                                                 its write-one-to-clear, each reset at every ``reg_clk`` cycle of a refused write
+                                                 and of a ``STATUS`` read, ``rst_n`` and ``reg_rst_n`` in mid-traffic (see
+                                                 Refused addresses)
 ==================  ===========================  ================================================================================  ===============
 
-The ten runs take about 30 s of simulation in all under ``signoff`` (its
-figure ``rtl_simulation_s``): 27.4 s in ``make test TEST_JOBS=3`` and
-30.1 s in ``signoff run signoff/order_tracker.toml --only bench -j 3``, and
-Verilator's walltime in the run logs was 2.2 s and 3.0 s for steep_descent
-and 3.0 s both times for offset_back. With ``LANES`` at 16 a frame is
-32,768 cycles and every run with a speed needs at least eight frames, so
-the runs cannot be much shorter.
+The ten runs of revision 0x01 take about 30 s of simulation in all under
+``signoff`` (its figure ``rtl_simulation_s``): 27.4 s in ``make test
+TEST_JOBS=3`` and 30.1 s in ``signoff run signoff/order_tracker.toml
+--only bench -j 3``, and Verilator's walltime in the run logs was 2.2 s
+and 3.0 s for steep_descent and 3.0 s both times for offset_back. With
+``LANES`` at 16 a frame is 32,768 cycles and every run with a speed needs
+at least eight frames, so the runs cannot be much shorter.
+
+Revision 0x02 adds the address_refused run, 87,115 ``clk`` cycles of mostly
+register traffic. In ``make test-eco1 TEST_JOBS=3`` its walltime was 0.9 s,
+and ``rtl_simulation_s`` of the eleven runs read 26.6 s.
 
 The stall test
 --------------
@@ -280,6 +289,76 @@
 clears, a cycle further each time. At least three beats must fall in the
 last two ``reg_clk`` periods before ``reg_ack``.
 
+Refused addresses
+-----------------
+
+Revision 0x02 (ECO 1) adds ``STATUS.ADDRESS_REFUSED``, bit 5. A write to
+``ID``, ``FRAME_COUNT`` or an address that is not listed sets it. The
+earlier runs of this bench change in two places only: ``ID`` reads
+0x4F5402nn, and the registers run finds the flag after its writes to unused
+addresses, ``ID`` and ``FRAME_COUNT``. The four-state bench expects the new
+``ID`` too. The ``address_refused`` run
+checks the flag itself, from the ports alone:
+
+* Every address is read once, and ``STATUS`` must still read zero.
+* With ``FRAME_ERROR`` and ``WRITE_REFUSED`` set and ``FRAME_COUNT`` at 1,
+  ``ID``, ``FRAME_COUNT``, 0x24 and 0xFF are written with 0x421 and with all
+  ones. The flag must be set alone each time, and every register must read
+  as before. 0x421 is in range for every writable register and differs from
+  each reset value, and all ones clears every flag through ``STATUS``, so a
+  refused write that still reaches a register shows.
+* Every address is then written with 0x421 while only ``FRAME_ERROR`` is
+  set. A refused address must set ``ADDRESS_REFUSED`` alone, and the flag is
+  cleared and read back clear before the next address. A writable register
+  must take the value without a flag, and a write of bits 31:6 to
+  ``STATUS`` must leave the flags.
+* The ten out-of-range writes of the field table set ``WRITE_REFUSED`` and
+  never ``ADDRESS_REFUSED``. The late ``SAMPLE_OFFSET`` write of the
+  top_candidates run reads ``STATUS`` exactly, which covers a write that
+  comes too late.
+* Writing 0, bits 31:6 or the other flags to ``STATUS`` leaves the flag,
+  and writing bit 5 clears it alone. A refused write directly followed by
+  its clear leaves it clear, and a clear directly followed by a refused
+  write leaves it set.
+* ``reg_rst_n`` alone during a ``STATUS`` read keeps the flag, and the read
+  made again in the first ``reg_clk`` cycle after the release returns it.
+  ``rst_n`` alone clears it. A ``STATUS`` read started in the first
+  ``reg_clk`` cycle after ``rst_n`` reads zero, and a refused write in that
+  cycle sets the flag again.
+* Each reset, and both together, is started in every ``reg_clk`` cycle of a
+  refused write and of a ``STATUS`` read with the flag set, with a spectrum
+  beat offered in the first ``clk`` cycle after each ``rst_n``. The outcome
+  follows the table of *Order tracker interface*, section Resets. A write
+  acknowledged before ``rst_n`` is undone by it, one that ``rst_n`` meets
+  earlier is made after the release, and one cut by ``reg_rst_n`` is made
+  again. A read returns the flag when it was acknowledged before ``rst_n``
+  or when only ``reg_rst_n`` came. The read made after a core reset can
+  meet the ``FRAME_ERROR`` of that beat, so that flag is left out of the read
+  and checked once the beat's frame is complete.
+* Random spectrum, capture and ``res_ready`` traffic runs while refused
+  writes and clears go on, and the flag must follow them whatever the
+  streams set. ``reg_rst_n`` in that traffic keeps the flag. ``rst_n`` with a
+  ``STATUS`` read in flight clears it, after which every register reads its
+  reset value.
+
+With seed 1 a transfer takes 8 ``reg_clk`` cycles, and 14 of the 20 refused
+writes of the sweep under ``rst_n`` were acknowledged before it and undone,
+so both outcomes are reached.
+
+A flag set in the cycle of its clear
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The interface keeps a flag that is set in the cycle of its clear. For
+``ADDRESS_REFUSED`` this cannot happen through the ports, so the bench has
+no test of it. The flag is set by a write access to a non-writable address
+and cleared by a write access to ``STATUS``, and one transfer carries one
+address, so one access cannot do both. Two accesses never fall in one
+cycle either. The core makes one access for each request that the bridge
+raises, and a new transfer can start only after the previous one's
+``reg_ack`` has fallen or a reset of at least 100 ns has cut it. The flags
+that the streams raise are the case that can occur, and the registers run
+tests it with ``RING_OVERFLOW``.
+
 Mutant survivors
 ----------------
 
@@ -308,6 +387,12 @@
   set ``read_odd`` keeps its own clock running, so it toggles to 0 at the
   next edge. Every reset lasts at least 13 ``clk`` cycles.
 
+On revision 0x02 the draw is the same, with the same figures and the same
+three survivors. None of its mutants lies in the logic that the revision
+adds. We also drew with ``--seed`` 2 to 5 to reach that logic. Only seed 2
+put a mutant there (bit 0 of the ``PENALTY`` address inverted in the decode
+of writable addresses), and the address_refused run caught it.
+
 Three mutants that survived before are caught now. The registers run
 catches the register file's acknowledge term,
 and the descent run catches bit 7 of lane 2's window maximum and the ridge's
@@ -508,7 +593,7 @@
 and ``scan_out`` are sampled at every edge of either clock from the first
 ``clk`` edge in reset to the end, and any X or Z bit fails the run. Every
 transfer must be acknowledged and released within 64 ``reg_clk`` cycles, the
-values read must be the ``ID`` prefix 0x4F5401, 0x1234 and 0, and
+values read must be the ``ID`` prefix 0x4F5402, 0x1234 and 0, and
 ``spec_ready`` must rise after the release, so that a netlist that does
 nothing cannot pass. Data outputs are not checked, and the count of their
 unknown bits at the end is only printed.
@@ -536,3 +621,7 @@
 ``scan-shift-rejects``     ``tests/cases/scan``, 46 cells                  ``good.v`` PASS, ``broken.v`` rejected on chains 2, 5 and 6  0.4 s
 ``scan-shift``             ``build/flow/final.v``                          not run: the flow does not write ``final.v`` yet
 =========================  ==============================================  ===========================================================  ======
+
+These results are from revision 0x01. For revision 0x02 the four-state
+bench expects ``ID`` 0x4F5402nn, and it has not been run on a netlist of
+that revision.
