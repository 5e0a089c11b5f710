TAP instruction map
===================

The block's test access port follows IEEE 1149.1 on `tck`, `trst_n`, `tms`, `tdi` and `tdo`. It has no boundary-scan register. Test mode, the chain bypass mask and memory BIST are controlled only through the data registers below.

- The instruction register is 4 bits wide and captures 0101.
- `trst_n` (asynchronous, at least one `tck` period) or five `tck` cycles with `tms` high put the controller in Test-Logic-Reset. That selects IDCODE and clears every update register.
- `tdo` changes on the falling edge of `tck` and comes from a register. Update registers load on the falling edge in Update-DR.

Instructions
------------

=====  ==============  =====  ======  =============================================================
Code   Name            Bits   Access  Contents
=====  ==============  =====  ======  =============================================================
0001   IDCODE          32     R       0x1CD01001: version 1, part number 0xCD01, manufacturer field zero until the chip's JEDEC code is assigned, bit 0 one
0010   SCAN_CONFIG     17     RW      bit 0 test mode, bits 16:1 chain bypass mask (bit i+1 bypasses chain i)
0011   MBIST_CONTROL   2      RW      bit 0 BIST select, bit 1 run
0100   MBIST_STATUS    100    R       bit 0 done, bits 11:1 fail flag of macros 0 to 10, bits 99:12 first failing address of macros 0 to 10 (8 bits each, macro 0 in bits 19:12)
1111   BYPASS          1      R       a single zero-capture bit
other  BYPASS          1      R       as 1111
=====  ==============  =====  ======  =============================================================

Registers are shifted least significant bit first. A RW register captures its current value in Capture-DR, so a read is a shift that writes the same value back.

Macro order: 0 to 7 are hash-table banks 0 to 7, 8 is the context SRAM, 9 and 10 are lane rings 0 and 1. The register is 1 + 9 x (9 + LANES) bits long, so its length follows the lane count.

Running memory BIST
-------------------

1. Load MBIST_CONTROL with select 1 and run 0. The `clk` logic is then held in reset and every macro port belongs to the BIST collars.
2. Load MBIST_CONTROL with select 1 and run 1. The run starts on the rising edge of run, seen through a synchronizer.
3. Read MBIST_STATUS until done is 1 (about 2,600 `clk` cycles). The fail flags and addresses are stable before done rises, and the register reads them as zero until it has seen done.
4. Load MBIST_CONTROL with 0. The `clk` logic then leaves reset and initializes the contexts and the table as after `rst_n`.

Scan test
---------

Load SCAN_CONFIG with test mode 1 and the wanted bypass mask. Test mode opens every clock gate and holds the functional reset source, so that the `clk` logic starts from scan data alone. Clearing test mode resets the `clk` logic and runs the memory initialization. A chain whose bypass bit is set shows a single flop between `scan_in[i]` and `scan_out[i]`.
