--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -14,7 +14,7 @@
 port                   dir    width   use
 =====================  =====  ======  =====================================================
 ``clk``                in     1       core clock, 122.88 MHz
-``rst_n``              in     1       core rese   t, active low, asynchronous assertion
+``rst_n``              in     1       core reset, active low, asynchronous assertion
 ``reg_clk``            in     1       register-port clock, 40 MHz, asynchronous to ``clk``
 ``reg_rst_n``          in     1       register-port reset, active low, asynchronous assertion
 ``spec_valid``         in     1       spectrum beat valid
@@ -129,15 +129,27 @@
 Registers
 ~~~~~~~~~
 
-Addresses are byte addresses. Addresses not listed read zero and ignore
-writes, and writes to the read-only ``ID`` and ``FRAME_COUNT`` are ignored
-too, without setting a flag. A write of a value outside a register's range leaves the register
-unchanged and sets ``STATUS.WRITE_REFUSED``; ``reg_ack`` is given as usual.
+Addresses are byte addresses, and all eight bits of ``reg_addr`` are
+decoded. Only the eight addresses of the table are listed (0x00, 0x04, and so
+on up to 0x1C), so 0x01, 0x20 and 0xFF, for example, are not. An address that
+is not listed reads zero.
+
+Every write is acknowledged as usual, but not every write is taken:
+
+* A write to ``ID``, to ``FRAME_COUNT`` or to an address that is not listed
+  changes nothing and sets ``STATUS.ADDRESS_REFUSED``.
+* A write of a value outside a register's range leaves the register
+  unchanged and sets ``STATUS.WRITE_REFUSED``. It does not set
+  ``ADDRESS_REFUSED``.
+* A write to ``STATUS`` is always taken as a clear, and never sets either
+  flag.
+
+A read never sets a flag.
 
 ===========  ==================  ======  ============  ===================================================
 address      name                access  reset         contents
 ===========  ==================  ======  ============  ===================================================
-0x00         ``ID``              R       0x4F5401nn    nn is ``LANES``
+0x00         ``ID``              R       0x4F5402nn    bits 15:8 revision (0x02), bits 7:0 ``LANES``
 0x04         ``F0_BASE``         RW      1024          bits 16:0, 192 to 64,961, taken at each frame's first beat
 0x08         ``HARMONICS``       RW      8             bits 3:0, 1 to 8, taken at each frame's first beat
 0x0C         ``PENALTY``         RW      256           bits 15:0, taken at each frame's first beat
@@ -164,11 +176,15 @@
 2      ``SPEED_OVERFLOW``    a speed found the integrator's queue full
 3      ``WRITE_REFUSED``     a register write was out of range or too late
 4      ``SPEED_STARTED``     the first speed has reached the integrator (read only)
+5      ``ADDRESS_REFUSED``   a write went to ``ID``, ``FRAME_COUNT`` or an address not listed
 =====  ====================  ===================================================
 
-A flag that is set in the same cycle as a write clears it stays set. The
-first speed reaches the integrator's queue one cycle before its
-``speed_valid`` pulse, and ``SPEED_STARTED`` reads 1 from the pulse on.
+Bits 31:6 read zero. Every flag is cleared by ``rst_n``, and every flag but
+``SPEED_STARTED`` by writing 1 to its bit (``ADDRESS_REFUSED`` with bit 5).
+``reg_rst_n`` leaves the flags as they are. A flag that is set in the same
+cycle as a write clears it stays set. The first speed reaches the
+integrator's queue one cycle before its ``speed_valid`` pulse, and
+``SPEED_STARTED`` reads 1 from the pulse on.
 
 Resets
 ------
@@ -228,3 +244,19 @@
   writer, so no spectrum beat is lost.
 * Ring overflow: data of the overwritten sample is lost, the output goes on,
   and the flag stays set until cleared.
+
+Revisions
+---------
+
+The revision is read in ``ID`` bits 15:8.
+
+========  ==========================  ==================================================
+revision  release                     change
+========  ==========================  ==================================================
+0x01      1.0 and 1.1                 first release
+0x02      ECO 1 on release 1.1        ``STATUS.ADDRESS_REFUSED`` (bit 5) added
+========  ==========================  ==================================================
+
+Revision 0x01 ignored a write to ``ID``, ``FRAME_COUNT`` or an address not
+listed without setting a flag, and its ``STATUS`` bit 5 read zero. Every other
+register, read value and stream is the same in both revisions.
