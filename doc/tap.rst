TAP instruction map
===================

The block has an IEEE 1149.1 test access port on `tck`, `trst_n`, `tms`, `tdi` and `tdo`, with a 4-bit instruction register, IDCODE, BYPASS and three data registers of its own. It has no boundary-scan register. Test mode, the chain bypass mask and memory BIST are set and read only through these registers. `tck` runs at 20 ns, asynchronous to `clk`.

Controller
----------

- The controller takes `tms` and `tdi` at the rising edge of `tck`.
- `tdo` comes from a flop that changes on the falling edge, so the tester samples it at the next rising edge. The pin has no enable and is driven low outside Shift-IR and Shift-DR.
- The instruction register and the update registers (SCAN_CONFIG and MBIST_CONTROL) load on the falling edge in Update-IR and Update-DR.
- `trst_n` low (asynchronous, for at least one `tck` period) or five rising edges with `tms` high bring the controller to Test-Logic-Reset. That selects IDCODE and clears test mode, the bypass mask, BIST select and run. `rst_n` does not reach the TAP.

Every register shifts least significant bit first. The register selected captures in Capture-DR, and its bit 0 is on `tdo` from the falling edge that follows, so the tester reads bit i at the same rising edge at which the TAP takes bit i from `tdi`. `tdi` enters at the top bit of the register.

The instruction register is 4 bits long and captures 0101, which leaves `tdo` as 1, 0, 1, 0 during an instruction scan.

Instructions
------------

=======  ==============  ======  ==============  ==================================================
Code     Name            Length  Access          Register
=======  ==============  ======  ==============  ==================================================
0001     IDCODE          32      read            identification, selected after reset
0010     SCAN_CONFIG     17      read and write  test mode and chain bypass mask
0011     MBIST_CONTROL   2       read and write  BIST select and run
0100     MBIST_STATUS    100     read            done, fail flags and first failing addresses
1111     BYPASS          1       bypass          a single bit that captures 0
others   BYPASS          1       bypass          as 1111, 0000 included
=======  ==============  ======  ==============  ==================================================

A read and write register captures its present value, so a read that shifts each bit back into `tdi` as it leaves on `tdo` keeps the value. Bits shifted into a read-only register are dropped at Update-DR.

Registers
---------

IDCODE reads 0x1CD01001:

=======  ============  =============================================
Bits     Field         Value
=======  ============  =============================================
31:28    version       1
27:12    part number   0xCD01
11:1     manufacturer  0, until the chip's JEDEC code is assigned
0        fixed         1
=======  ============  =============================================

SCAN_CONFIG and MBIST_CONTROL are cleared by Test-Logic-Reset:

=============  =======  ============  ====================================================================
Register       Bits     Field         Effect
=============  =======  ============  ====================================================================
SCAN_CONFIG    0        test mode     1 holds the functional reset. The clock gates open only with `scan_en`, not with test mode.
SCAN_CONFIG    16:1     bypass mask   bit i + 1 set puts chain i through its bypass flop
MBIST_CONTROL  0        BIST select   1 holds the functional reset and hands every macro port to its collar
MBIST_CONTROL  1        run           1 with select 1 starts March C-, which runs once. Clearing run stops it and clears done. `rst_n` while select and run stay set starts the March again from the beginning.
=============  =======  ============  ====================================================================

MBIST_STATUS is 1 + 9 x (9 + `LANES`) bits long, 100 at two lanes:

=======  ========================  ==============================================================
Bits     Field                     Contents
=======  ========================  ==============================================================
0        done                      the March has ended
11:1     fail flags                bit 1 + m is set when macro m read a wrong value
99:12    first failing addresses   bits 12 + 8m + 7 to 12 + 8m hold macro m's address (macro 0 in 19:12, macro 10 in 99:92)
=======  ========================  ==============================================================

The fail flags and addresses are stable from before done rises until the TAP has seen done fall, and a new March clears them only then. Only done crosses into `tck`, through two flops, and the register reads the flags and addresses as zero until it has seen done. The TAP sends its synchronized done back to `clk` through two flops, and done, once risen, stays up until that copy has risen too. After `rst_n` falls, done falls when the functional reset reaches the MBIST controller, at the third `clk` edge, and the register reads all zero from the third rising `tck` edge after that (the fourth if the synchronizer resolves late). Up to then a capture shows done with the flags and addresses of the March that set it. A March still running when `rst_n` falls stops without done.

=======  ========================  ========================================
Macro    Memory                    Rows tested
=======  ========================  ========================================
0 to 7   hash-table banks 0 to 7   256
8        context SRAM              64 (addresses from 64 on are skipped)
9, 10    lane rings 0 and 1        256
=======  ========================  ========================================

TAP sequences
-------------

These are the sequences that the testbench drives (tb/cim_tb_tap.sv). Each starts and ends in Run-Test/Idle, and the `tms` column gives the value at each rising edge of `tck` in order.

=====================  ======================================  ==========================================  =================
Sequence               `tms`                                   `tdi`                                       `tck` cycles
=====================  ======================================  ==========================================  =================
Instruction scan       1 1 0 0, then 0 0 0 1, then 1 0         code bits 0 to 3 on the four middle edges   10
Data scan of n bits    1 0 0, then n - 1 zeros and a 1,        data bits 0 to n - 1 on the n middle edges  n + 5
                       then 1 0
Reset by `tms`         1 1 1 1 1, then 0                       any                                         6
Reset by `trst_n`      0 on the first edge after `trst_n`      any                                         1 after release
                       rises (low for at least one period)
=====================  ======================================  ==========================================  =================

In a data scan the first three edges go to Select-DR, Capture-DR and Shift-DR, the n middle edges shift (the last of them leaves for Exit1-DR), and the last two go to Update-DR and back to Run-Test/Idle. The instruction scan goes through Select-IR in the same way.

Test mode and bypass mask
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's `mbist` run (`+test=mbist`, stage "mbist test mode") sets test mode with the masks 0x5555, 0xAAAA, 0x0000 and 0xFFFF and checks the bypass of every chain under each (`+test=bypass` runs that stage alone), and the scan shift check (tb/scan/scan_shift_tb.sv) with 0x0000, 0xFFFF, 0x5555 and 0xAAAA.

1. Instruction scan of 0010.
2. Data scan of 17 bits: test mode (1) first, then mask bits 0 to 15. For the mask 0x5555 the value is 0x0AAAB, and `tdi` carries 1, 1, 0, 1, 0 and so on.
3. The scan shift check starts shifting four `clk` cycles after the data scan is back in Run-Test/Idle. A bypassed chain is then one flop between `scan_in[i]` and `scan_out[i]`.
4. To leave, an instruction scan of 0010 and a data scan of 17 zeros. The functional reset stays asserted for eight `clk` cycles after test mode has crossed into `clk`, and the contexts and the table are then initialized. In the `mbist` run of the r05 sign-off `s_axis_tready` was high 262 `clk` cycles after the scan ended.

Memory BIST
~~~~~~~~~~~

The `mbist` run drives this in its tasks start_bist and run_bist, and the `mbist_fault` runs (`+test=mbist_fault` with `+macro_sa0` or `+macro_sa1`) the same with stuck bits in the macros.

1. Instruction scan of 0011, then a data scan of 2 bits with `tdi` 1, 0 (select 1, run 0). `scan_en` stays low until the March has ended. The functional reset is now held, so `s_axis_tready` and `m_axis_tvalid` stay low. The bench checks them for 70 `clk` cycles before it goes on, but a run may follow the select at once, as the stage "mbist rst_n" does.
2. Instruction scan of 0011, then a data scan of 2 bits with `tdi` 1, 1. The March starts once run has passed its two-flop synchronizer into `clk`.
3. Instruction scan of 0100, then `tms` 1 to Select-DR, and poll. A poll is `tms` 0, 0 (Capture-DR, Shift-DR), after which `tdo` shows done.
4. While done is 0 the poll ends with `tms` 1, 1, 1 (Exit1-DR, Update-DR, Select-DR), five `tck` cycles a poll. The bench gives up after 400 polls.
5. Once done is 1 the poll goes on as a full data scan: 99 more edges with `tms` 0 and a hundredth with 1, then 1, 0. The tester reads status bits 0 to 99 at the hundred shifting edges.
6. Instruction scan of 0011 and a data scan of 2 bits with `tdi` 0, 0. The functional reset is released eight cycles later and the contexts and the table are initialized as after `rst_n`.

A passing March reads 0x0000000000000000000000001 (done alone), as in the `mbist` run. With `+macro_sa1=90,165` the `mbist_fault` run reads 0x5A5A1A5A5A5A5A5A5A5A5AFFF, which is done, all eleven fail flags, first failing address 90 (0x5A) in every 256-row macro and 26 (0x1A) in the context SRAM, where row 90 is row 26.

From release 2.1 a macro's clock gate opens only for the accesses that its collar makes, so the March also tests the gate's enable. A macro whose gate cannot open returns one word at every read, and its fail flag is set with first failing address 0 while the other macros read clean. `scan_en` holds every gate open, which would hide such a gate (Doorframe-CIM specification, section Memory BIST).

Pulsing `trst_n` during the March clears select and run, which stops the March and releases the functional reset (stage "mbist trst_n").

Duration
~~~~~~~~

March C- makes 10 x 256 operations, one a cycle. The controller raises done 2,567 `clk` cycles after the first edge at which run has passed its synchronizer: two cycles before the first operation, 2,560 operations and five cycles that let the last read reach the fail registers. That is 3.02 us at 850 MHz. Done then passes two `tck` flops before MBIST_STATUS shows it.

A tester sees more than the March, because the scans run at 20 ns. The `mbist` run of the r05 sign-off logged::

  mbist: done seen 4981 cycles after select, status 0000000000000000000000001
  mbist again after trst_n: done seen 4986 cycles after select, status 0000000000000000000000001

Those 4,981 `clk` cycles (5.86 us) count from the start of the select scan to the end of the 100-bit read, and so hold both MBIST_CONTROL scans, the 70 cycles of checks, the instruction scan of MBIST_STATUS, the polls and the read.
