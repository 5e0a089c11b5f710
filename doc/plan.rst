Doorframe-CIM specification
===========================

Doorframe-CIM (`cim_matcher`) is the certificate-chain indicator matcher of one 200GbE port of the TLS inspection chip. The flow classifier hands it the TLS handshake byte stream of up to 64 flows on a 256-bit AXI4-Stream. The block finds the Certificate messages, deals each certificate to one of `LANES` lanes, hashes it with SHA-1 and SHA-256, walks its DER encoding to fingerprint the serial number, issuer, subject and every subjectAltName entry with CRC-64, looks every key up in eight hash-table banks and sends one report per certificate on a 128-bit AXI4-Stream. Configuration packets on the input stream write and read the table and a few registers.

The block is one flat level in ASAP7, clocked at 850 MHz (period 1.176 ns), with 8 + 1 + `LANES` SRAM macros, full scan in 16 chains, March C- memory BIST and an IEEE 1149.1 TAP. `LANES` was planned at 3 (allowed 2 to 4) for about 50,000 placed instances. The first synthesis gave 126,777 logic cells at three lanes and 99,966 at two, so `LANES` is 2, the count nearest the plan (runs/r02_lanes.rst). The block then has 11 macros and hashes 2 x 64 bytes every 80 cycles, 10.9 Gb/s of certificate bytes at 850 MHz. From release 3.0 the same block also has a 1 GHz grade (section The 1 GHz grade below), at which the two lanes carry 12.8 Gb/s.

Ports, registers, record formats and the outcome of colliding requests are in the interface specification (doc/interface.rst). The TAP instruction map is in doc/tap.rst.

Data flow
---------

.. code-block:: text

   s_axis --> ingress --> reassembly --(lane bus, 16 B/cycle)--> lane 0..LANES-1 --> crossbar --> bank 0..7
                 |            |  context SRAM 64x28                 ring SRAM 256x64        |    SRAM 256x128
                 |            +--> no-lane and skip reports           |                      |
                 +--> configuration --(table access)------------------------------------------+
                          |                                           v
                          +-------------------------------------> report --> m_axis

=================  ==============================  =========================================================
Unit               Module                          Job
=================  ==============================  =========================================================
Ingress            `cim_ingress`                   Skid register at the input pins, splits configuration beats from payload beats, holds `s_axis_tready` low during reset and initialization.
Reassembly         `cim_reassembly`                Handshake parsing per flow, context cache and SRAM, entry trackers, lane choice, lane bus.
Lane               `cim_lane` (x LANES)            Staging buffer, ring buffer, block reader with SHA padding, SHA-1, SHA-256, DER walker, CRC-64, lookup queue, hit collection, clock gate.
Crossbar           `cim_xbar`                      One round-robin arbiter per bank over the lanes and configuration, fixed-latency responses.
Bank               `cim_bank` (x 8)                256x128 SRAM, two-way tag compare, initialization to zero.
Report             `cim_report`                    Takes finished records from every source and sends them as 128-bit beats.
Configuration      `cim_config`                    Decodes configuration beats, table writes and reads, registers, counters.
Test               `cim_tap`, `cim_mbist`,         TAP and its data registers, March C- controller, per-chain bypass flops,
                   `cim_scan_bypass`, `cim_reset`  reset synchronizer and test-exit reset.
Wrappers           `cim_sram_*`,                   Macro with its BIST collar, ICG with test enable, two-flop synchronizer.
                   `cim_clock_gate`, `cim_sync`
=================  ==============================  =========================================================

The input stream
----------------

A payload beat (`s_axis_tuser[0]` low) carries bytes of the handshake protocol stream of flow `s_axis_tid`, in order, with record-layer headers already removed by the classifier. Byte 0 is `tdata[7:0]`, and `tkeep` is a prefix of valid bytes (any beat may be partial, including empty). `s_axis_tuser[1]` marks the first beat of a new connection on that flow ID, and `s_axis_tuser[2]` gives the framing of the beat's bytes (0 for TLS 1.2, 1 for TLS 1.3). `s_axis_tlast` is not used. A configuration beat (`s_axis_tuser[0]` high) goes to the configuration unit whatever its other sideband bits.

The handshake stream is a sequence of messages, each with a 1-byte type, a 3-byte big-endian length and a body. Only type 11 (Certificate) is parsed. Its body is:

- TLS 1.2: a 3-byte certificate list length, then entries of a 3-byte length and that many bytes of DER certificate.
- TLS 1.3: a 1-byte request context length and the context, a 3-byte certificate list length, then entries of a 3-byte length, that many bytes of DER certificate, a 2-byte extensions length and the extensions.

Every other message is skipped by its length. A Certificate message is followed by the next message as soon as its list has ended (the message length is not used for it).

Reassembly
----------

Context word
~~~~~~~~~~~~

Each flow has a 28-bit context word in the 64x28 context SRAM: a 4-bit phase and a 24-bit value. A flow also has an 8-bit connection number and a timed-out flag in registers.

=====  ==============  ===========================================================
Phase  Name            Value
=====  ==============  ===========================================================
0      RESYNC          unused. Every byte is dropped until a beat with `tuser[1]`.
1      MSG_TYPE        unused. The next byte is a message type.
2-4    MSG_LEN_OTHER   length bytes seen so far (0 to 2) of a message that is not Certificate, and the partial length.
5      SKIP_MSG        bytes left in a skipped message body.
6-8    MSG_LEN_CERT    the same for a Certificate message.
9      CTX_LEN         unused. The next byte is the TLS 1.3 request context length.
10     CTX_SKIP        context bytes left.
11-13  LIST_LEN        list length bytes seen (0 to 2), and the partial length.
14     IN_LIST         chain index (4 bits, bits 23:20) and list bytes left (20 bits).
15     SKIP_LIST       list bytes left (24 bits), dropped.
=====  ==============  ===========================================================

Reset writes RESYNC to every flow, so flows caught mid-handshake by a reset are dropped without reports until their next connection starts. A beat with `tuser[1]` sets its flow to MSG_TYPE before its bytes are parsed, increments the flow's connection number, clears the timed-out flag and aborts any tracker that the flow holds (the lane reports that certificate as aborted).

A certificate list of 2^20 bytes (1 MiB) or more gets one report with status OVERSIZE and is skipped (SKIP_LIST). An empty list goes straight back to MSG_TYPE. While a flow is in IN_LIST its list count falls with every byte of the list, including entry headers and TLS 1.3 extensions, so the context always knows where the list ends.

Entry trackers
~~~~~~~~~~~~~~

A pool of eight entry trackers holds the entries in flight. A tracker is taken at the first byte of an entry's header and freed after the entry's last byte (after the TLS 1.3 extensions). It holds the flow, connection number, chain index, list bytes left at the entry's first header byte, the partial header, the certificate bytes left, the TLS 1.3 extensions length and bytes left, a timer, and either the lane it is bound to or a skipping mark. A flow holds at most one tracker, found by flow ID.

- When the entry's 3-byte header is complete the tracker takes the lowest-numbered free lane and sends the certificate's description with its first bytes. A lane is free when no tracker is bound to it and its descriptor queue has room after any start already on its way to it. A lane is released for the next certificate when its tracker has sent the certificate's last byte, so a lane can receive one certificate while it still hashes earlier ones.
- With no free lane the entry is not stalled. The tracker is marked skipping, drops the entry's bytes, and one report with status NO_LANE, the chain index and the entry length is sent. The next entry of the list tries for a lane again.
- With no free tracker at an entry's first header byte, the rest of the list is skipped (SKIP_LIST) with one report of status LIST_SKIPPED that names the first skipped chain index and the list bytes left at that point.
- An entry whose declared length runs past its list's end gets one report with status MALFORMED from reassembly, and the rest of the list is skipped without another report. In TLS 1.3 the certificate and its 2-byte extensions length must both fit in the list, or the entry gets MALFORMED from reassembly. A TLS 1.3 extensions length that runs past the list's end skips the rest of the list silently (the certificate has already gone to its lane).
- The chain index counts entries of a list from 0 and stays at 15 from the sixteenth entry on. The list bytes left, taken at each entry's first header byte, fall strictly along a list, so they order every chain that fits in the index and any longer one.

Timeout
~~~~~~~

Each tracker's timer counts clock cycles since a byte of its entry last passed. It stands still only in cycles in which the beat at the head of the reassembly queue is stalled by a lane that can't take bytes (full ring or staging buffer) or by a full report path. All other cycles count, including those in which queued beats of other flows advance. A byte passes when the parser takes it. A tracker expires in the cycle after its timer reaches the TIMEOUT register (0 disables the timeout), or later while a beat of its flow is at the head of the reassembly queue or next to it. When it expires:

- a lane-bound tracker's lane gets an abort and reports the certificate with status TIMEOUT,
- the tracker is freed and the flow's timed-out flag is set,
- the flow's next beat, unless it starts a new connection, moves the flow to SKIP_LIST with the list bytes left from its context, and one LIST_SKIPPED report names the next chain index. A tracker that expires inside its entry header names that entry's own index and list bytes left.

A skipping tracker that times out sends no report of its own (its entry already had a NO_LANE report).

Parse rate
~~~~~~~~~~

The parser takes one segment of the head beat per cycle. A segment ends at the next element boundary, at the end of the beat's valid bytes, or after 16 certificate bytes. The elements are a message header (4 bytes), a skipped message body, a request context length, a request context, a list length, an entry header, certificate bytes, an extensions length and extensions. A beat with several boundaries therefore takes one cycle for each, with `s_axis_tready` low as the skid buffer fills, and a beat of 32 certificate bytes takes two cycles on the 16-byte lane bus. A beat with no valid bytes takes one cycle.

Contexts are held in an eight-entry cache of registers in front of the single-port context SRAM, written back when evicted. The reassembly queue lets a missing context be read two beats ahead, and the cache and the pending write-back forward to a later beat of the same flow. A miss costs one SRAM read and at most one write, so:

- while at most every other beat misses the cache, the parser takes one beat per cycle (limited only by segments as above),
- in the worst case, every beat from a flow that is not cached, it takes one beat per two cycles (128 Gb/s at 850 MHz).

Lane
----

A lane receives certificate bytes from the lane bus into a 64-byte staging buffer, 16 bytes a cycle, and writes them eight bytes a cycle into a 2 KB ring in its 256x64 SRAM. A descriptor queue (four entries) holds each certificate's description, length and abort status. The ring macro, the staging buffer with the descriptor queue and abort flags, and the writer run on the free clock, so a description or an abort that reaches a closed lane is kept. The rest runs on the lane's gated clock.

Blocks
~~~~~~

The block reader has priority on the ring's single port. It fetches the next 64-byte block into a 512-bit prefetch register, and every 80 cycles, once a whole block (or the certificate's last bytes) is in the ring, it starts the block in SHA-1 and SHA-256 together and gives the walker its own copy. At the end of a certificate it appends SHA padding (0x80, zeros and the 64-bit big-endian bit length), which takes one extra block when the certificate's length modulo 64 is 56 or more. A padding block costs 80 cycles like any other, so a certificate of L bytes takes (floor((L + 8) / 64) + 1) x 80 cycles of hashing. The figure `bench_block_cycles` is lane cycles divided by blocks started, over a window in which every lane's ring holds a whole block, and must be at most 80.

SHA-1 runs 80 rounds, one a cycle. SHA-256 runs 64 rounds and is idle for 16. Each round is a carry-save tree with one carry-propagate adder, with K plus W computed a cycle ahead. SHA-256 adds its state into H in the first idle cycle. SHA-1 folds H0 into the carry-save tree of round 79 and forms H1 to H4 from registered values during rounds 77 to 79, so the next block starts from registered H with no lost cycle.

DER walker
~~~~~~~~~~

The walker takes one byte a cycle of the certificate's DER (not of the padding). It keeps an eight-level stack of end positions, counting bytes from 0 at the certificate's first byte, and compares every level's end with the byte position in each cycle, so any number of nested elements can close on one byte. Level 0 is the entry itself, with its end at the certificate length.

Headers: the identifier is one byte (a high-tag-number identifier, low five bits all ones, is malformed). A length byte below 0x80 is the length. 0x81 to 0x83 are followed by one to three length bytes. 0x80 (indefinite) and 0x84 or more (over-long) are malformed. An element whose end lies past its parent's end is malformed, and so is a Certificate element that does not end exactly at the entry's end.

Only elements on a path of interest are pushed. Any other element, constructed or not, is passed by a skip-to position, so nesting of any depth elsewhere does not fill the stack. The paths are:

=================================  ============================  ====================================
Element                            Found as                      Action
=================================  ============================  ====================================
Certificate                        first element of the entry    push
tbsCertificate                     first child of Certificate    push
version                            first child of tbs, tag 0xA0  skip (serial is then the next child)
serialNumber                       first or second child of tbs  field SERIAL
issuer                             serial + 2                    field ISSUER
subject                            serial + 4                    field SUBJECT
extensions                         child of tbs with tag 0xA3,   push
                                   after subjectPublicKeyInfo
Extensions SEQUENCE                first child of extensions     push
Extension                          each child of that SEQUENCE   push
extnID                             first child of Extension      compare with 06 03 55 1D 11 (2.5.29.17)
critical                           BOOLEAN after a SAN extnID    skip
extnValue of a SAN extension       OCTET STRING after extnID     push
GeneralNames                       first child of that value     push
GeneralName                        each child of GeneralNames    field SAN
=================================  ============================  ====================================

Children other than those named are skipped. A field is the element's whole encoding (identifier, length and contents octets), and CRC-64 runs over it one byte a cycle. The deepest path (entry, Certificate, tbs, extensions, SEQUENCE, Extension, OCTET STRING, GeneralNames) uses all eight levels, so no certificate can be too deep on a path of interest. A malformed element stops the walk with status MALFORMED, both digests complete, and the fields already finished and both digest keys are still looked up.

CRC-64 is CRC-64/XZ: polynomial 0x42F0E1EBA9EA3693, reflected input and output, initial value and final XOR all ones (check value 0x995DC9BBDF1939FA for "123456789").

Keys and lookups
~~~~~~~~~~~~~~~~

Each field's CRC-64 is a key, and so are the leading 64 bits of the SHA-1 digest (digest bits 159:96) and of the SHA-256 digest (bits 255:192). At most 16 SAN fields of a certificate are looked up. Lookups leave in the order serial, issuer, subject, SAN entries in DER order, SHA-1, SHA-256, one at a time, and their responses return in the same order.

A key gives bank = key[2:0], row = key[10:3] and tag = key[63:16]. A bank word holds two ways, way w in bits 64w+63:64w, each with a 48-bit tag in its upper bits and a 16-bit indicator ID in its lower bits. Indicator ID 0 marks an empty way. A way hits when its ID is not zero and its tag equals the key's tag. Hits are collected per certificate in lookup order, way 0 before way 1. A report carries the first six hits and a hit count that stays at 15 from the fifteenth hit on.

A certificate is finished when the walker has ended, both digests are complete and every lookup has returned. It is then offered to the report unit, and the lane holds it until the report unit takes it.

An aborted certificate (ABORTED or TIMEOUT) is drained from the ring without further hashing or lookups. It waits for lookups already issued, drops their hits, and is reported with zero digests, lookups and hits.

Clock gate
~~~~~~~~~~

The lane's clock gate closes only when no certificate is open on the lane, the ring and staging buffer are empty, the hashers, block reader and walker are idle, the lookup queue is empty, no lookup is outstanding (a counter spans the bank latency), and no finished certificate waits for the report unit. The gate's enable is held high while reset is asserted, since the registers that form it are cleared by reset. The first byte for an idle lane opens the gate in the next cycle, and no byte is lost because the staging buffer and writer are on the free clock. While `scan_en` is high the gate is open. Behind the lane gate, synthesis gates the registers again by their own enables (Clock gating below).

Tables, crossbar and configuration
----------------------------------

Each bank has a round-robin arbiter over the lanes and the configuration unit, and a fixed latency from grant to response. Lookups and configuration accesses share the bank's single port. The macro has no write mask, so configuration writes whole words (both ways). Accesses to one bank take effect in grant order, so a lookup granted after a write to its word sees the new word, and one granted earlier sees the old word. Round-robin grants keep either side from starving.

Configuration beats are decoded in stream order, one at a time. Table reads and register reads come back as records on the report stream. The order of a configuration write against the lookups of certificates already in flight is free: such a lookup may see the word before or after the write.

Reports
-------

Every certificate entry gets exactly one report, and so do an oversize list, a skipped rest of a list and an entry that runs past its list. Reports of one source (one lane, reassembly, configuration) leave in the order that source finished them. Between sources the order is free, so certificates leave in completion order. Each report carries the flow, connection number, chain index and list bytes left, so the aggregator can put a chain back in order and tell connections on one flow ID apart. The connection number is eight bits and wraps. Reports of two connections of one flow ID can be told apart only while fewer than 256 connections start on that flow ID between a certificate's first byte and its report leaving the block, and the neighbours must keep to that rule.

Report queue
~~~~~~~~~~~~

The report unit (`cim_report`) takes records from `LANES` + 2 sources (each lane, reassembly and configuration) into a queue of 16 records of 256 bits and sends each record as two 128-bit beats. A round-robin arbiter takes at most one record a cycle, starting from the source after the one taken last, and only while the queue has room. Its ready depends only on the queue's registered count, never on `m_axis_tready`. While `m_axis_tready` is high a record leaves every two cycles.

Every source holds its records until the queue takes them:

==============  ========================  ==============================================================
Source          Records held              While they wait
==============  ========================  ==============================================================
Lane            one finished certificate  no lookup of the next certificate is issued, and bytes go on into the ring until it is full
Reassembly      four, in its own queue    the parser stops once all four wait, and the input stream stalls
Configuration   one read record           no further command is taken
==============  ========================  ==============================================================

`m_axis_tready` low therefore first fills the queue, then the sources hold their records, the lanes fill their rings and the input stream stalls. No record is dropped at any depth.

The depth of 16 is not derived from a burst, and no burst requires it. At one instant the sources can hold at most `LANES` + 4 + 1 records ready (7 at two lanes), and those wait safely in any case. Over time it is the rates that count:

- A lane finishes a hashed certificate at most once every 80 cycles, since each takes at least one block. At two lanes that is one record in 40 cycles, a twentieth of the drain rate. With only the lanes reporting, 16 records cover 640 cycles (0.75 us) of `m_axis_tready` low before a lane has to hold its record.
- Reassembly can make a record in every parser cycle. A TLS 1.2 entry of length 0 that finds no free lane is one segment and gives one NO_LANE record. That is twice the drain rate, so no depth could absorb a long run of such entries, and the input stalls through reassembly's own queue whatever the depth.

The queue's 4,096 flops are the largest register array of the block. A shallower queue would lose no record either. It would only make the sources wait sooner.

Reset and initialization
------------------------

=========  ========  ==============  =================================================================
Reset      Domain    Minimum length  Effect
=========  ========  ==============  =================================================================
`rst_n`    `clk`     8 `clk` cycles  All `clk` logic, then the memory initialization. The TAP and its registers are not touched.
`trst_n`   `tck`     1 `tck` period  The TAP controller to Test-Logic-Reset, IDCODE selected, every TAP data register to zero.
=========  ========  ==============  =================================================================

`rst_n` is asserted asynchronously into a two-flop synchronizer and released through it. The synchronized reset passes two register stages to every unit as a synchronous reset. The stream handshakes at `rst_n` and the report record in progress are given in the interface (section Ports). After it is released, the block writes RESYNC to all 64 contexts and zero words to every row of the eight banks (256 cycles, in parallel) before `s_axis_tready` rises. The table's contents are lost. The first beat can be accepted in the first cycle in which `s_axis_tready` is high.

Test mode and BIST select come from TAP registers and reach `clk` through synchronizers in `cim_reset`, whose flops are not scanned. While either is set, the functional reset is held, so `s_axis_tready` and `m_axis_tvalid` are low and no functional request reaches a macro. Both handshakes are gated by unscanned registers in `cim_reset`, so they fall within four `clk` cycles of the falling `tck` edge in Update-DR that sets test mode or BIST select, and stay low whatever scan data the stream registers and reset stages hold, until the exit stretch is over. When both have fallen, the functional reset stays asserted for eight more cycles and is then released, and the memory initialization runs as after `rst_n`. Scan and March C- leave arbitrary data in the flops and memories, so this one rule covers leaving either. `trst_n` alone, while test mode or BIST select is set, clears them and so has the same effect. A record in progress is dropped when either is set. While `rst_n` is held, MBIST_STATUS reads all zero once the TAP has seen done fall (TAP instruction map, Registers).

Test
----

Scan
~~~~

Every `clk` flop is a scan flop (SDFH), apart from the TAP, `cim_reset`, every synchronizer and the per-chain bypass flops. The flow swaps the flops after the floorplan and stitches 16 chains by placement, within 8 flops of each other, with a lockup latch (DLLx1) wherever a chain moves between the branches of the lane gates (Clock gating below) or between clock domains. ASAP7's SDFH cells have only an inverted output, so a chain inverts at every other flop, and the chain order file gives each flop's polarity. Each chain i runs from `scan_in[i]` to a mux at `scan_out[i]`, which selects either the chain's tail or a single bypass flop fed from `scan_in[i]`, according to bit i of the TAP's chain bypass mask. Every clock gate is opened by `scan_en` (Clock gating below), so every register shifts, and in capture the gates follow their enables.

Memory BIST
~~~~~~~~~~~

One March C- controller (up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), all-zero and all-one words) broadcasts operations over a registered bus to a collar at each macro. Each collar compares its own reads and keeps a sticky fail bit and the first failing address. The 64-row macro acts only on addresses below 64, which keeps the March order. The TAP starts a run across a synchronizer, and only the done bit crosses back through one. Fail bits and addresses are stable before done rises. A run takes about 2,600 `clk` cycles.

A macro's clock gate opens only for the chip enable that its collar drives (Clock gating below), so March C- clocks a macro only in the cycles that access it, all 2,560 operations at a 256-row macro and 640 at the context SRAM. The March's own accesses therefore test the gate's enable. A gate that cannot open leaves the read data at one word, which cannot match both the all-zero and the all-one reads of row 0, so the macro's fail flag is set with first failing address 0.

Macro order in the status register: banks 0 to 7, the context SRAM, then lane rings 0 to LANES-1 (11 macros at two lanes).

Clocks and modes
----------------

=========  ==========  ==========  ==========================================  ==================================
Mode       `clk`       1 GHz       Held by case analysis                       Timed
=========  ==========  ==========  ==========================================  ==================================
func       1.176 ns    1.000 ns    test mode 0, BIST select 0, `scan_en` 0     streams, TAP
shift      10 ns       10 ns       test mode 1                                 scan ports and `scan_en` at 4 ns, streams, TAP
capture    1.176 ns    1.000 ns    test mode 1, `scan_en` 0                    launch-off-capture paths, streams
mbist      1.176 ns    1.000 ns    BIST select 1                               collars, controller, macros
=========  ==========  ==========  ==========================================  ==================================

`tck` is 20 ns in every mode and asynchronous to `clk`. Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip variation and 10% on the macros, which have a typical view only.

Clock gating
~~~~~~~~~~~~

From release 2.0 the clocks of nearly all registers and of every macro are gated by their enables. Sign-off's power report of release 1.1 (run r11, 95.3 mW) put 24.9 mW in registers, 24.0 mW of it in 22,666 registers with an enable that were clocked in every cycle, 10.6 mW in the clock tree, and 26.7 mW in the macros' clock pins, which the macro views charge at every edge, with or without an access. Every gate is the kit's integrated clock gate: a latch that is open while the clock is low, an AND with the clock, and a test enable (SE) that holds the gate open.

=============  =======================================  ===============================  ====================================
Gate           Where                                    Enable                           Clocks
=============  =======================================  ===============================  ====================================
Lane gate      `cim_lane`, one per lane (RTL)           the lane is busy (a register)    the lane's gated units
Macro gate     each SRAM wrapper, 11 (RTL)              the macro's chip enable          one macro clock pin
Register gate  made by synthesis, 1,491 in all          the enable of 8 to 16 registers  those registers
=============  =======================================  ===============================  ====================================

Register gates are inferred. Every RTL register that holds its value under a condition has an enable. Synthesis puts a gate (ICGx3) on each set of at least 8 register bits that share an enable, with at most 16 behind one gate, and keeps the feedback multiplexer for smaller sets. The trial synthesis of release 2.0 gated 22,048 of 23,468 register bits; 459 bits in smaller sets and the flops without an enable stay on their branch's clock. Registers behind a lane gate get register gates too, so their clock passes two gates. The stream registers whose enables come from the ports (the input registers of `cim_ingress`, whose load follows `s_axis_tvalid`, and the output registers, beat flags and read pointer of the report queue, whose load follows `m_axis_tready`) keep their multiplexers: a gate's clock edge comes earlier than its registers', which would take time from the port budgets, and the gate would count as a register on a port path, held within 5% of the period of the mean clock arrival.

The minimum of 8 bits is chosen from the kit's Liberty and the tree. A closed gate still costs about 1.5 to 1.7 flop clock pins in every cycle: its internal power with the enable low is about 0.3 of a flop's clock-pin energy (ICGx3 against DFFHQNx1, typical corner), but its clock pin is 2.19 fF against 0.47 fF, which the tree charges at every edge. Each gate is also one more sink of the tree and one more enable path timed against an earlier edge (below). At 8 bits a closed gate saves the clock pins of about 6 flops or more. With a minimum of 4 bits, synthesis made 3,865 gates for 157 more gated bits; with 16 it made 1,400 and left 1,348 bits ungated. The maximum of 16 bits is what one ICGx3 drives within the clock slew limit without a tree of its own, so a register gate is a leaf driver: the tree builder adds at most a buffer behind it, and placement puts it beside its registers, its only loads.

Macro gates are written in the SRAM wrappers. A macro gate's enable is `macro_ce`, the chip enable as the collar drives it in every mode. In functional operation that is the chip enable that the bank, the lane ring and the context cache form from registers or from the ring's read and write requests, and while the collar's BIST is active it is the March's own access. Its test enable is `scan_en`. The macro is therefore clocked only in a cycle with an access and in scan shift. The assertion `clock_only_on_access` in each wrapper fails when the macro gets a clock edge without `macro_ce` or `scan_en`, since a gate that stays open changes no output.

Release 2.0 also opened the gate in every cycle while the collar's BIST was active (`macro_ce || bist_active`). The chip-enable leg was then tested by neither scan nor March C-, and a gate stuck closed would have passed both and left its macro unclocked in use. Release 2.1 drops that term (design review, Clocking and floorplan review for release 2.0, G-2). The macro changes state only at an edge with its chip enable, so function is unchanged.

Test enable. Every gate's test enable is `scan_en`, which the RTL connects to the lane and macro gates, and the scan step of the flow to the register gates, whose test enable synthesis leaves tied low. In shift every gate is open and every register shifts. In capture `scan_en` is low, so each lane and register gate follows its functional enable, and the capture patterns test the enables and the gates through the registers behind them. A macro gate drives only its macro's clock pin, which capture cannot observe, so its chip-enable leg is tested by March C- instead (Memory BIST above). The plan opened the lane gates with test mode, which would have held them open in capture as well; `scan_en` replaces it for all gates. In functional and MBIST modes `scan_en` is low. In MBIST it must be, because a gate held open by `scan_en` would hide a gate that cannot open.

Clock tree. The tree is built from `clk` through the gates. The clock pin of each lane, macro and register gate is a sink of the `clk` tree, the lane gates get a tree behind them, and a register gate drives its registers directly or through one buffer. The macros no longer hang on leaf nets of the register tree as in release 1.1: each macro's gate stands beside its clock pin and is a sink like any other.

Enable timing. A gate's latch closes at the rising edge at the gate, which comes before the edge at its registers by the gate's own delay and any buffer behind it. An enable therefore has that much less time than a path into the registers that it gates, and the timer checks it as a setup check at the gate's ENA pin (clock-gating check) at SS. Enables are formed from registers by a few levels of logic; the lane gate's enable is a register, and a macro's chip enable comes from registers in the bank and the context cache and from the ring requests in a lane, or in MBIST from the collar's register of the broadcast bus. On the final layout of release 2.0 (run r16) the worst enable has +83.6 ps of setup slack at SS, from the level flags of lane 1's DER walker to its register gates, against +49.6 ps for the worst register path, and the worst enable hold at FF is +54.3 ps. On the first layout at the 1 GHz grade (run r23) the worst register gate enable has +81.1 ps at SS at 1 GHz, from reassembly's state to one of its gates, and the worst macro gate enable +132.9 ps.

Lockup latches. The specification asks for a lockup latch wherever a chain crosses clock domains or branches. A branch is the part of the `clk` tree behind a lane gate, which has a subtree and an insertion delay of its own: chains are ordered branch by branch and take a lockup latch at each crossing, two in all, as in release 1.1. A register gate is a leaf of the branch it stands on: in shift its test enable holds it open, it drives its registers directly, and the tree balances it against the branch's other leaves, so a chain passes between register gates of one branch without a latch. Within a branch the chains keep the registers of each register gate together, ordered by where the gates stand, so that most hops join two registers on one gated net and only one hop in 8 to 16 crosses between gates. Every such hop is a shift path timed for hold at FF in shift mode, as any other hop, and hold repair after the tree and at global route covers it. On the final layout of release 2.0 (run r16, sign-off's shift mode at FF, `make shift-hops`), the 19,869 hops behind one register gate have at least +19.9 ps of hold slack, the 1,657 hops across gates +18.9 ps, and the 1,760 hops with no register gate +20.1 ps, after hold repair with its 20 ps margin; no hop needed a latch.

Budgets
~~~~~~~

- A `clk` cycle leaves 1,176 - 35 = 1,141 ps, and about 1,085 ps after 5% late derate. Placed timing at SS must be within 59 ps (5%) of the period before routing starts.
- The input stream keeps 470 ps outside the block, so every input pin goes straight to a register, and `s_axis_tready` comes straight from one.
- The report stream keeps 530 ps outside. Its data and valid come straight from registers. `m_axis_tready` drives the load enable of the output registers directly, because a registered ready would either send a beat twice or withdraw it, and AXI4-Stream allows neither. That path has 1,141 - 530 = 611 ps before derate, including its fanout to about 130 flops.
- The macros give read data 218 ps after the clock (typical, derated 10%) and need 50 ps of setup and hold. Read data is registered before any wide logic.
- SLVT cells are at most 32% of all cells.
- Static IR drop is within 3% of the supply (18.9 mV at 0.63 V) on each rail, at 1.25 times the heaviest of three loads: all lanes hashing with banks at full lookup rate, scan shift with clock gates open, and MBIST on all eleven macros. Macro power for IR: 3.0 mW for a 256x128, 1.8 mW for a 256x64, 0.6 mW for the 64x28.

At the 1 GHz grade a cycle leaves 1,000 - 35 = 965 ps, about 917 ps after derate, and placed timing must be within 50 ps of the period before routing. The input stream keeps 400 ps outside and the report stream 450 ps, the same 40% and 45% of the cycle, so `m_axis_tready` has 965 - 450 = 515 ps before derate. Macro power for IR scales with the access rate: 3.53, 2.12 and 0.71 mW.

The 1 GHz grade
~~~~~~~~~~~~~~~

Release 3.0 is one RTL and one layout, made against the 1 GHz constraints and signed off at both grades: against the specification's 850 MHz limits, unchanged, and against the grade's own (`signoff/cim_matcher_1ghz.limits.toml`). The grade changes only the `clk` period of func, capture and mbist and the stream budgets; shift, `tck`, uncertainty, scan and TAP budgets, cells, IR, layers and goals stay. The constraints set the period and both budgets once for each grade (`constraints/grade.sdc`, chosen by the variable `CIM_GRADE`), and every bound that counts in periods follows them: the crossings between `tck` and `clk` and the wire bound of `rst_n` are one functional period of the grade, in every mode (design review SG-3). Synthesis and the layout flow run at the 1 GHz grade. Sign-off's 1 GHz configuration has its own design description, with `clk` at 1.0 ns, so that its power workload runs at the grade's period (SG-4).

Timing classes. The architecture fixes these paths at one cycle, and the grade is judged class by class at SS: SHA-256 round, SHA-1 round, the DER walker's stack update, reassembly with the context lookup (SG-5), register gate enables (SG-1), macro gate enables with the macros' chip enables (SG-2), macro read and write paths, stream ports, crossbar and banks, and the MBIST collars (`make paths` on a stage's database, `scripts/timing_classes.py` on a sign-off table). The SHA rounds and the walker's stack update stay at one cycle, a lane stays at 80 cycles a block, and the parser takes one segment a cycle. No class needed an RTL change: synthesized against 1.0 ns and repaired after the tree, the RTL met the grade in the first layout (run r23). Release 3.1's layout (run r26) ends the classes at SS as below, in func, capture and mbist alike:

=================================  =======================  =====================================================
Class                              Worst setup, 1 GHz, SS   Worst path
=================================  =======================  =====================================================
Stream ports                       +42.4 ps                 `s_axis_tvalid` to `u_ingress.spare`
SHA-256 round                      +43.4 ps                 lane 0 `w[1]` to `w[15]`
Reassembly and context             +48.2 ps                 `u_reassembly.queue` to the context cache's `age`
Walker stack update                +48.9 ps                 lane 0 `level_valid` to `byte_index`
SHA-1 round                        +53.1 ps                 lane 0 `round_first` to `c`
Macro read and write               +54.6 ps                 lane 0 staging's `write_ptr` to the ring's write data
Register gate enables              +86.4 ps                 lane 0 walker's `level_valid` to a register gate's enable
Crossbar and banks                 +144.3 ps                bank 0's `word_q` to the crossbar's lookup response
Macro gate enables and `ce_in`     +152.2 ps                lane 1 reader's `read_ptr` to lane ring 1's `ce_in`
MBIST collars                      +344.1 ps                the test reset stage to the controller's state
=================================  =======================  =====================================================

Paths through the macros rest on their typical-only views with 10% derate, so the macro classes are estimates.

Threshold voltage. No class takes a blanket swap. Synthesis reads RVT, LVT and SLVT, with RVT first, and maps each path against the grade's clock, so it picks a faster flavour only where a path needs it; after the tree, timing repair resizes and swaps cells only on endpoints below 0 ps of setup at SS; hold repair adds buffers, of which 7,263 of 7,288 stayed RVT in run r23. Every class above may take SLVT on those terms, within 32% of the standard cells in all. The share by unit and the leakage at each corner are given in run r24's record and in the release notes; in run r23 SLVT cells were 4.4% of the 92,280 standard cells.

Macro gate enables. In the new layout each macro gate's enable is the chip enable's net as synthesis leaves it, ahead of the hold buffers that repair puts before the macro's `ce_in` pin (SG-2), so release 2.1's context gate enable, which sat behind those buffers, no longer limits the grade.

Placement. The floorplan stays release 2.0's. The paths gave no reason to move each round's state registers and compressor together: the SHA rounds' worst paths are nearly all cell delay (826.7 ps of cells against 2.3 ps of wire for the worst SHA-256 path at the tree, run r23).

Floorplan
---------

The first estimate was 15,000 to 17,000 flops and 50,000 cells at three lanes, 8,500 um2 of cells and 13,400 um2 of macros. Release 1.0 was laid out on a die of 317.412 x 183.600 um, 1.73 times as wide as deep. The block's slot in the chip is about twice as wide as deep, so release 1.1 lays the same netlist out at a die aspect of 2.0 within the same area goal and starting utilization. Release 2.0 gates the register clocks (Clock gating above), which removes the feedback multiplexers of 22,048 register bits, and shrinks the die to keep the starting utilization at 54%.

Outline
~~~~~~~

Rows are 0.27 um high and macro origins sit on a 0.048 um grid in y, so the die height is a multiple of 2.16 um, and the width a multiple of the 0.054 um site. The area goal is 58,400 um2. At 170.64 um high the widest die within the goal is 342.2 um, and 341.28 um gives exactly twice the height.

For release 2.0 the synthesized cells take 12,176 um2, against 14,492 um2 for release 1.1 (the same synthesis without clock gating), and 13,875 um2 after the scan swap. With the macros (12,728 um2), the taps and the spare cells, 54% needs a core of about 49,800 um2. The die height sets the bump array (Power below): with 16 um pads inside the die, a 50 um pitch takes four rows from a height of 166 um and three below it. At 164.16 um (aspect 2.00) the array would have 7 x 3 bumps, 21 in all. We take 166.32 um, the next step on the 2.16 um grid, which keeps 7 x 4 bumps at an aspect of 1.95, inside the specification's 1.9 to 2.1, and the width that gives 54% at that height, 324.432 um.

==========================  ======================  ======================  ======================
Figure                      Release 1.0             Release 1.1             Release 2.0
==========================  ======================  ======================  ======================
Die (um)                    317.412 x 183.600       341.280 x 170.640       324.432 x 166.320
Die area (um2)              58,277                  58,236                  53,960
Die aspect                  1.73                    2.00                    1.95
Core, 4.32 um inside (um)   308.772 x 174.960       332.640 x 162.000       315.792 x 157.680
Macro row (um)              308.8 (channels 28.2)   276.4 (channels 21.7)   276.4 (channels 21.7)
End columns (um)            none                    26.8 and 29.5           18.1 and 21.3
Above the banks (um)        91.0                    78.0                    73.7
Cells after scan swap       16,191 um2              16,191 um2              13,875 um2
Starting utilization        53.93%                  54.2% with spare cells  53.9% with spare cells
Bumps                       6 x 4                   7 x 4                   7 x 4
==========================  ======================  ======================  ======================

The starting utilization counts the synthesized cells after the scan swap, the taps, the spare cells and the macros (12,728 um2) over the core.

Macro row
~~~~~~~~~

The eight banks (fakeram_256x128, 16.72 x 84 um) and the two lane rings (fakeram_256x64, 16.72 x 42 um) stand upright along the south edge: banks B0 to B3 on the west, the rings in the middle, banks B4 to B7 on the east. Each macro has all its pins on M4 along one vertical edge. M4 runs horizontally, so a macro turned by 90 degrees would have its pins on a horizontal edge, across the layer's direction, and we turn none. Mirrored pairs face one shared pin channel, and the backs of neighbouring pairs abut, 0.13 um apart on the macro grid, since no row fits between them. Each macro has a 1.08 um halo. The row has 10 macros (167.2 um), 5 channels and 4 such joints. At the narrowest channel (16.85 um, which keeps 14 um of rows between the halos for taps) it is 252 um wide, so the core of release 1.1 left about 80 um to place, and that of release 2.0 leaves 63.8 um.

In release 1.0 the spare width of the row went into the five channels, which grew to 28.2 um, and at 2.0 in run r04 to 33 um. A channel holds its two macros' input and read-data registers, the tag compares and both BIST collars, about 570 um2 of cells, and the placer puts them at the mouth, next to the crossbar. Most of the lower half of every channel stays empty (the global-route picture of r04 and of the first 2.0 run of this release show it), while the band above the row runs short of tracks.

We therefore size each channel for its mouth and place the row in the middle of the core. Each channel is set to 21.6 um, which the 0.432 um macro grid makes 21.73 um (19.57 um of rows between the halos). The row is then 167.2 + 5 x 21.73 + 4 x 0.13 = 276.4 um, and the spare width becomes two columns of full-height rows at the core's west and east ends, beside the outer banks, 26.8 um on the west and 29.5 um on the east (the snap to the grid puts the odd 2.7 um on the east). In release 2.0 the core is 16.8 um narrower and the row unchanged, so the columns are 18.1 and 21.3 um wide, about 2,850 and 3,360 um2 of rows. Global placement fills each column with the hashing of the lane on its side: the west column takes nearly all the registers of lane 0's block reader, SHA-1, SHA-256 and DER walker, and the east column those of lane 1. The lanes are the largest units, about 3,900 um2 of cells each (run A of runs/r10_aspect2.rst, with the unnamed gates given the unit of the cells they drive), and the ring column, 55 um wide with 120 um of rows above the rings, holds about 6,600 um2 at full density (115.7 um and 6,380 um2 in release 2.0), so a lane cannot stay above its ring. The columns, 4,340 and 4,780 um2, take its hashing. In release 2.0 the columns hold about 2,850 and 3,360 um2 of rows against about 2,000 um2 of hashing a lane, and placement is left free (design review, G-4): in the chosen draw the east column takes lane 1's hashing, the west column ingress and reassembly, whose input pins lie above it, and lane 0's hashing sits above the ring column and in the north band, west of the report queue. This suits the data flow. A lane's ring is read 64 bits a cycle, so only the ring's read port crosses to the column, while the 512-bit block register stays beside the compressors and the walker, and only digests and keys go back to the lookup queue near the ring. The north band loses that logic, and the crossbar's east-west wires span the 276 um of the row instead of 309 um.

The channel width is set by the mouth, where all wires between the channel and the band pass between two macro corners. Over a macro only M5 to M7 are free, so the horizontal wires of the mouth's gcells are few. Channels of 21.6 um (19.6 um of rows) routed globally with no overflow, the tightest gcell at a mouth at 98% of what the detailed router can fill. The first 2.0 run with 32 um channels had no overflow either, at the cost of the empty lower halves. Wider channels of 23.76 and 27 um moved the last tracks of overflow from the mouths to the band above the ring column and cost up to 25 ps of setup, so we keep 21.6 um. runs/r10_aspect2.rst lists every floorplan tried, over three placement draws for the chosen one.

Crossbar band, lanes and north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar band is the 27 um above the macro row, held to 25% cell density during global placement, over the width of the row only, so the end columns keep their full density. It carries the bank requests, the 128-bit table read mux of all eight banks and the lookup responses east and west to the crossbar at the middle. A band 27 um high offers about 700 M2, 560 M4 and 420 M6 tracks across any north-south cut, of which the global router uses three quarters.

Each lane's staging buffer, ring writer, lookup queue and hit collection sit above its ring, which is half the height of a bank, so the ring column holds 120 um of rows above the rings (115.7 um in release 2.0). The band also crosses the ring column. Leaving the ring column out of the band moved the overflow there instead (runs/r10_aspect2.rst), since the crossbar then crowded into it.

The north band, above the crossbar band, is 50.7 um high (46.7 um in release 2.0). It holds ingress and reassembly under the input pins in the west half, the context SRAM at the north edge with its pins facing west to reassembly, and the report queue and output registers under the report pins in the east half. `clk` and `rst_n` sit between the streams.

Pins
~~~~

The pin order is that of the RTL freeze, and only the positions move with the outline. The input stream (300 pins on M5) takes the north edge from the core's west edge to 4 um west of the die's middle, 162.3 um on the die of release 1.1, which is 0.54 um a pin or 11 M5 tracks, and 153.9 um on that of release 2.0, 0.513 um or 10.7 tracks a pin. The report stream (131 pins) takes the rest from 4 um east of the middle up to the core's east edge, 1.24 um a pin in release 1.1 and 1.175 um in release 2.0. The 38 test pins stand on M4 on the west edge above the macro band, 73.7 um (1.9 um a pin) in release 1.1 and 69.4 um (1.83 um a pin) in release 2.0.

Scan
~~~~

The chains are stitched by placement along strips of each clock branch, so a chain crosses the macro row only between channels and end columns. In release 1.1 the longest hop was over a back-to-back bank pair, about 36 um, which adds wire delay and helps hold. In release 2.0 a chain keeps each register gate's flops together and ends a branch where the gates' order leaves it, so hops are longer: a chain enters lane 0's and lane 1's branches through its lockup latch over 311 and 226 um, and hops between gates reach 169 um (run r16). Shift runs at 10 ns, and the slew and hold checks pass on those wires. Shift hold at FF is repaired with a 15 ps margin after the tree and on global routes.

Spare cells
~~~~~~~~~~~

The block carries spare gates and flops for metal-only ECOs, spread in small groups over the core and in the macro channels. Their count, mix and placement rule are in the flow notes.

Power
~~~~~

M1 and M2 rails, straps on M5 and M6 (macro grids on M5 over the macros' M4 pins), M7, then M8 and M9 under the bumps. The bumps are read as one centred array on a 50 um pitch with VDD and VSS alternating in a checkerboard, as many rows and columns as fit with their 16 um pads inside the die. On the die of release 1.1 that is 7 columns by 4 rows (28 bumps, 14 of each rail), at x = 20.64 + 50k um and y = 10.32, 60.32, 110.32 and 160.32 um. The die of release 2.0 also takes 7 by 4, at x = 12.216 + 50k um and y = 8.16 + 50k um, with 0.16 um between the top and bottom pads and the die edge; its farthest core point from a bump of either rail is a core corner, 54.4 um away. Release 1.0 rounded the edge length over the pitch, which gave 6 by 4. Its die would also take 7 by 4 under the present rule. The farthest point of the core from a bump of either rail is a core corner, 58.3 um from its nearest bump on the die of release 1.1, against 69.0 um for release 1.0 as built (6 by 4) and 55.8 um had it taken 7 by 4. Inside the array no point is more than 50 um from a bump of each rail. The bump sites are the supply sources of every IR analysis. Signals stop at M7.
