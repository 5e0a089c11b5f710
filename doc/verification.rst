Doorframe-CIM verification
==========================

Reference model
---------------

The package `cim_model_pkg` (model/cim_model_pkg.sv) predicts what `cim_matcher` reports. We wrote it from the specification and the interface alone, without reading the RTL units, so it can stand as an independent check of them. It is for simulation only. It runs in Verilator 5.046 (`--binary --timing`) and in the four-state simulator, and it uses no DPI and writes no files.

The model has three parts:

- Hashing and the DER walk. `sha1`, `sha256` and `crc64` take a whole message. `cert_keys` walks a certificate one byte per step with an eight-level stack of end positions, as the lane does, and returns the walk status and the keys in lookup order.
- The table. `cim_table` holds the eight banks and answers lookups way 0 first. `cert_record` combines the walk, the digests and a table into the certificate record of a lane.
- The stream. `cim_stream_model` parses each flow's handshake bytes as reassembly does and lists the entries that must be reported, in stream order. It assumes that every entry gets a lane and that no tracker times out, so it never predicts NO_LANE, LIST_SKIPPED or TIMEOUT records. A bench that provokes those builds their records with `reassembly_record`.

Records of different flows may leave in any order, so a bench compares them flow by flow. The lane field depends on timing, and `record_mask` marks it so that a comparison can leave it out.

Where the specification leaves a choice open, the model takes the reading below. The test cases and the unit bench hold it to these rules.

- The check that the Certificate element ends exactly at the entry's end is made at its header. A shorter Certificate element is therefore MALFORMED with no field keys.
- A header whose bytes run past the end of its parent is malformed. So are an entry that ends inside a header and an entry of length 0.
- Long-form lengths 0x81 to 0x83 are accepted with leading zero bytes.
- Every Extension is examined, so a second SAN extension adds SAN keys, still at most 16 in all. Inside a SAN extension only the first OCTET STRING after extnID is walked.
- A new connection gives an ABORTED entry only when the flow's entry has a complete header and certificate bytes still to come. An entry whose header is incomplete is dropped without a report. An entry in its TLS 1.3 extensions has already been sent in full and keeps its OK record.
- An entry whose header runs past its list's end gets MALFORMED from reassembly with length 0, as the interface states. The model drops such an entry without a report, so a bench that makes such a list builds the record with `reassembly_record`.
- A TLS 1.3 certificate that fits its list but leaves fewer than two bytes for its extensions length gets MALFORMED from reassembly, as the specification states (Entry trackers). The model sends that certificate to a lane instead, so a bench builds this record too.
- An entry of length 0 is sent to a lane, whose walk then reports MALFORMED.

============================  ==================================================================================
Name                          Use
============================  ==================================================================================
`bytes_t`                     queue of bytes, the type of every message and certificate
`cert_list_t`                 queue of `bytes_t`, a certificate chain
`sha_pad`                     SHA-1 and SHA-256 padding of a message
`rotl`, `rotr`                32-bit rotations
`sha1`, `sha256`              digest of a whole message
`crc64`                       CRC-64/XZ of a whole message
`blocks`                      SHA blocks of a certificate, padding included
`key_t`                       key kind and 64-bit key
`cert_keys`                   walk status and keys of one certificate
`STACK_DEPTH`, `SAN_LOOKUPS`  walker stack levels (8) and SAN fields looked up (16)
`level_t`, `skip_t`           walker's kinds of stack level and of skipped element
`cim_table`                   the eight banks, with `new`, `clear`, `write`, `write_at`, `lookup` and `entry_word`
`cim_table::write_at`         writes a word at the bank and row that a key selects
`cert_record`                 record of a certificate that a lane hashed in full
`record_mask`                 record bits that a comparison leaves out (the lane field)
`reassembly_record`           certificate record with lane, digests, lookups and hits zero
`table_record`                table read record
`register_record`             register read record
`entry_t`                     one expected stream entry
`entry_record`                expected record of an `entry_t`, lane 0
`PHASE_*`                     context phase numbers of the specification
`OVERSIZE_LIST`               smallest list length reported as OVERSIZE (2^20)
`cim_stream_model`            stream parser with `new`, `reset`, `push_beat` and the `entries` queue
`be_bytes`                    an integer as 1 to 4 big-endian bytes
`text_bytes`                  the bytes of a string
`der_tlv`                     a DER element with the shortest length encoding
`handshake_message`           a handshake message of a type and body
`cert_message_tls12`          a TLS 1.2 Certificate message of a chain
`cert_message_tls13`          a TLS 1.3 Certificate message of a chain, one request context and one extensions block for every entry
`small_certificate`           a well-formed certificate of about 230 bytes, plus about 25 for each of N dNSName entries
============================  ==================================================================================

Test cases
----------

The certificates that the benches use are written by tests/cases/gen_cases.py, which needs only Python 3 and its standard library. It builds each certificate as DER by hand and computes the expected keys with hashlib, its own table-driven CRC-64 and its own recursive DER walker. None of this shares code with the model, so the unit bench compares two implementations. Running `python3 tests/cases/gen_cases.py` rewrites the two files below, and `--out DIR` writes them elsewhere. With `--mutants N --seed S` it writes instead N random edits (bytes changed, inserted, deleted or cut) of the smaller well-formed certificates, in the same format, which are used only in the build folder.

The file certificates.hex is read by `$readmemh` into a byte array. Each certificate is a 3-byte big-endian length followed by its DER bytes, and the list ends with the length 0xFFFFFF. A comment line names each certificate.

The file keys.hex is read by `$readmemh` into an array of 260-bit words. Bits 259:256 give the word's kind and bits 255:0 its value.

=====  =========  ==============================================================================
Kind   Word       Value
=====  =========  ==============================================================================
0xF    header     bits 63:56 walk status (0 OK, 1 MALFORMED), bits 55:48 key count N, bits 23:0 length
0-5    key        one of the N keys in lookup order, kind as in the record's hit list, key in bits 63:0
0x8    SHA-1      the whole SHA-1 digest in bits 159:0
0x9    SHA-256    the whole SHA-256 digest in bits 255:0
=====  =========  ==============================================================================

Each certificate has a header, its N keys and the two digests, in the order of certificates.hex. A header with length 0xFFFFFF ends the file.

=======================  ======  =========  ====  ====================================================
Certificate              Bytes   Status     Keys  Covers
=======================  ======  =========  ====  ====================================================
leaf_rsa2048             1,026   OK         10    RSA 2048 leaf, five SAN names (DNS and IP)
leaf_ec_small            382     OK         6     small ECDSA leaf, one SAN name
root_rsa4096             1,731   OK         5     self-signed root, extensions without SAN
issuing_ca               1,281   OK         5     intermediate CA, extensions without SAN
legacy_v1                421     OK         5     version 1, serial as the first child of tbsCertificate
san_kinds                602     OK         12    critical SAN with seven kinds of GeneralName
length_mod64_55          631     OK         6     length 55 modulo 64, padding fits the last block
length_mod64_56          632     OK         6     length 56 modulo 64, padding takes an extra block
length_mod64_0           640     OK         6     length a multiple of 64
san_twenty               1,365   OK         21    20 SAN names, of which 16 are looked up
deep_extension           1,040   OK         6     non-SAN extension nested 12 deep, bad DER inside skipped contents
length_forms             374     OK         8     long-form lengths 0x81, 0x82 and 0x83 on walked elements
large_16k                16,559  OK         8     a 15,000-byte extension before the SAN
bad_indefinite           364     MALFORMED  4     indefinite length on the subject
bad_overlong             1,011   MALFORMED  6     length 0x84 on the second SAN name
bad_child_past_parent    1,011   MALFORMED  7     third SAN name runs past GeneralNames
bad_truncated            600     MALFORMED  2     leaf_rsa2048 cut to 600 bytes
bad_high_tag             365     MALFORMED  5     high-tag-number identifier after subjectPublicKeyInfo
bad_trailing             1,027   MALFORMED  2     one byte after the Certificate element
bad_header_cut           972     MALFORMED  6     GeneralNames ends inside a child's header
bad_empty                0       MALFORMED  2     entry of length 0
=======================  ======  =========  ====  ====================================================

The unit bench tests/unit/cim_model_tb.sv checks the model against published values (FIPS PUB 180-4 examples and the CRC-64/XZ check value), against every certificate of these files, and on handshake streams built with the message builders above. `make -f tests/unit/Makefile.model unit-model` regenerates the cases and compares them with the committed files, runs the bench in Verilator and in the four-state simulator, compares the two walkers on 400 random edits, and runs the bench once on a key file with one changed digit, which must end in BENCH FAIL.

Testbench
---------

The bench `cim_tb` drives `cim_matcher` through its pins alone and checks every report record against the reference model. A run is chosen with `+test=NAME` and ends with `BENCH PASS`, or with `BENCH FAIL` and the first error. The same sources build in Verilator 5.046 (`--binary --timing`) and in the four-state simulator, both with a 1 ns/1 ps timescale, and give the same results. `clk` takes its period from `+period_ns`, `tck` runs at 20 ns with no fixed phase to `clk`, and every run starts with `rst_n` and `trst_n` low together for 30 `clk` cycles. A watchdog fails a run after 400,000 `clk` cycles (`+watchdog=N` changes the limit). `+seed=N` changes the stimulus, which comes from the bench's own generator, so a seed gives the same stimulus in every run.

The bench is written for two lanes, as the plan sets them. `LANES` in tb/cim_tb_pkg.sv sets the lane count, the macro count and the length of MBIST_STATUS, and must follow the plan.

Structure
~~~~~~~~~

=======================  ===========================================================================================
File                     Contents
=======================  ===========================================================================================
tb/cim_tb.sv             top level with the clocks, the design, a reset monitor, the test case file and the verdict
tb/cim_tb_if.sv          the pins, and the processes that drive them from values the classes set
tb/cim_tb_pkg.sv         beat and record types, random numbers, error count, record printing
tb/cim_tb_build_pkg.sv   certificates, handshake messages, configuration commands, flow streams and beat splitting
tb/cim_tb_source.sv      input stream driver with its beat queue and a log of every transfer
tb/cim_tb_sink.sv        report stream receiver with the ready pattern and the AXI4-Stream checks
tb/cim_tb_tap.sv         TAP driver with resets, instruction and data scans and MBIST_STATUS polling
tb/cim_tb_checker.sv     model feed, table and register copies, expected records
tb/cim_tb_scoreboard.sv  expected records and their matching against the records received
tb/cim_tb_runs.sv        one task for each run
models/fakeram*.sv       simulation models of the three macros, with optional stuck-at bits
=======================  ===========================================================================================

The components are classes that reach the pins through a virtual interface. No class writes a pin. It sets a value that a process in the interface puts on the pin, the stream inputs, `rst_n` and the scan inputs at the falling `clk` edge, and the TAP inputs at the next rising `clk` edge. We do this because Verilator did not evaluate the design's input logic again after a class wrote a pin directly, and the ingress then took stale data. The run tasks also sit in a class, because Verilator copies a module's tasks into every caller and took over five minutes to elaborate the bench as one module.

The source logs each transfer with its cycle and the number of resets before it. The sink takes `m_axis_tready` high always, never, or with a given chance in each cycle. It fails a run when `m_axis_tvalid` falls, or `m_axis_tdata` or `m_axis_tlast` changes, before a transfer, when `m_axis_tlast` is missing from a second beat or set on a first one, and when an output is unknown after reset. The top fails a run when `s_axis_tready` is not low after `rst_n` has been held for six cycles, and the source when it is unknown after reset.

Expected records
~~~~~~~~~~~~~~~~

The checker feeds the logged beats to the stream model in the order of transfer, and each model entry becomes an expected record. Configuration beats update the bench's copy of the table and of TIMEOUT, and reads expect their records. Counters are read only when no record is in flight, and are compared with the records the sink has counted since the last reset. The scoreboard takes each record received as the first expected record that it matches, with the lane field left out, so certificates may arrive in any order but each exactly once. A stage closes when every expected record has come, or when none has come for 6,000 cycles (30,000 for the 16 KB certificate), and it then watches 300 more cycles for extra records.

- The model gives every entry a lane and never times out a tracker. Where a scenario forces a NO_LANE, LIST_SKIPPED or TIMEOUT record, the bench builds that record and drops or replaces the model's entry. These records are compared in full, with the lane field 0, except TIMEOUT whose lane is left out.
- Every other stage lets at most `LANES` flows be inside an entry at once, and one flow sends at most 4 x `LANES` - 1 entries before its records are checked, so that a lane is always free.
- Where the outcome depends on timing, a record has a second outcome. NO_LANE is accepted in the list of 18 entries, in the 64-flow stage and in the `backpressure` stages that hold `m_axis_tready` low, where the lanes keep finished certificates and their descriptor queues fill. Certificates in flight while table words are written may see either word, and entries of a connection that a reset ended may give their record, a NO_LANE record or none.

Runs
~~~~

==============  ==============================================================================  =======  =========  ==========
Run             Covers                                                                          Cycles   Verilator  Four-state
==============  ==============================================================================  =======  =========  ==========
`workload`      DR-11, DR-10: six flows with chains of three certificates of 1,000 to 1,700     16,895   0.23 s     0.68 s
                bytes (TLS 1.2 and 1.3, some malformed), fourteen flows of other messages,
                mostly full beats, table entries for some keys, `FIGURE block_cycles`
`contexts`      DR-1: flows A, B, A, B beat by beat, eight flows in turn with no stall, twenty  10,768   0.08 s     0.51 s
                flows in pairs with no stall, 64 flows in turn at two cycles a beat at most,
                then a certificate on each of the 64 flows
`chains`        DR-2: chains of three interleaved with another flow, every entry ending on a    18,151   0.12 s     0.63 s
                beat boundary, TLS 1.2 and 1.3, oversize lists (2^20 and 0xFFFFFF) and the
                largest that is not (0xFFFFF), empty list, unused message length, empty beats,
                an entry and TLS 1.3 extensions past the list end, R2-5: 18 entries, an entry
                of length 0
`certificates`  DER: 0 to 25 SAN entries, critical SAN, eight faults and one inside a skipped   98,404   0.85 s     1.10 s
                element, nesting of 8 to 20 levels off the paths (extension value, issuer,
                GeneralName), a second list in extensions, long-form lengths, unique IDs, no
                version, serials of 1 and 20 bytes, 20 random certificates, the 21 generator
                cases in TLS 1.3
`lanes`         DR-3: no free lane and the later entries inspected, every tracker held          19,482   0.21 s     0.54 s
                (LIST_SKIPPED), a skipping flow starting a new connection. DR-6: flow ID
                reused mid-certificate (TLS 1.3 and 1.2), inside an entry header and during
                TLS 1.3 extensions. R2-3: two connections on one flow in flight at once
`backpressure`  DR-4: certificates finishing with `m_axis_tready` low and lookups in flight,    68,982   0.55 s     1.01 s
                ready low and high in runs of 1 to 400 cycles. R2-6: random ready at 50, 15
                and 85% with table reads among the records. DR-5: ready low past the timeout
                with every tracker stopped mid-entry, a 16 KB certificate while the other lane
                is held
`timeout`       DR-5: a true timeout (record 1,000 to 1,200 cycles after the last byte). R2-1:  9,900    0.08 s     0.42 s
                flows holding every lane stop while others keep the input busy, and a later
                chain finds the lanes free. R2-2: a resumed flow and a skipping flow each give
                one LIST_SKIPPED. A new connection after a timeout, TIMEOUT 0
`table`         DR-12: two writes to one word back to back, a read, lookups of both ways.       14,304   0.15 s     0.47 s
                Registers (ID, TIMEOUT with its 24 bits, writes to read-only and unknown
                addresses, unknown opcodes), writes and reads over every bank, writes meeting
                lookups, a configuration beat with `tuser[1]` and no `tkeep` mid-certificate,
                CERTS, HITS and DROPS
`resets`        DR-7: `rst_n` for 8 cycles mid-traffic, initialization of at least 256 cycles,  123,859  0.64 s     1.04 s
                a beat taken in the first ready cycle, old connections silent, table, TIMEOUT
                and counters back to reset values. `trst_n` for one period mid-traffic with
                IDCODE read right after, both resets together, `rst_n` swept over 17 `clk`
                cycles around the update of MBIST_CONTROL
`mbist`         TAP: IDCODE after reset, instruction capture on every scan, BYPASS and unused   52,363   0.46 s     1.09 s
                codes, scans through Pause-DR and Pause-IR, register lengths, read-back, Test-
                Logic-Reset by `tms`. DR-8: March C- on all 11 macros read as done is first
                seen, traffic without `rst_n`, `trst_n` in mid-March, `rst_n` during the
                March. R2-4: test mode with clocks running, chain select under the masks
                0x5555, 0xAAAA, 0x0000 and 0xFFFF (Scan chain select), leaving test mode
`mbist_fault`   DR-8 with stuck-at bits in every macro, run twice (see Memory faults).          6,855    0.05 s     0.52 s
                MBIST_STATUS all zero in mid-March, then every fail flag and first failing
                address as March C- finds them
`bypass`        the test mode stage of `mbist` alone, after power-up, for a netlist             11,178   0.10 s     0.52 s
==============  ==============================================================================  =======  =========  ==========

The first twelve runs are the sign-off runs of design.json. All twelve together take 4.0 s in Verilator, after a build of about 30 s, and 11 s in the four-state simulator, compiles included. All thirteen pass with seeds 1 to 5 in Verilator and 1 to 3 in the four-state simulator.

The sign-off command accepts at most twelve runs, so `bypass` is not among them. The sign-off runs the same stage inside `mbist`, at every level. `+test=bypass` gives the stage alone, which takes about 10 s on the final netlist in Verilator against 45 s for `mbist`.

Memory faults
~~~~~~~~~~~~~

A collar's fail flag and first failing address only change when a macro reads wrong, which no pin of the block can cause. The macro models in models/ therefore hold stuck-at bits when a run asks for them with the plusargs below. Without these plusargs a model behaves as before, and both fault runs also pass on the synthesized and the routed netlist in the four-state simulator.

=================  =========================================================
Plusarg            Effect in every instance of every macro
=================  =========================================================
`+macro_sa0=ROWS`  one bit of each listed row reads 0
`+macro_sa1=ROWS`  one bit of each listed row reads 1
=================  =========================================================

ROWS is a list of addresses joined by commas (`90,165`). A row is taken modulo the macro's depth, so the context SRAM gets row ADDR mod 64. The stored word is left as written, and reads return the stuck value. The stuck bit is chosen by a hash of the instance path and the row, so it differs between instances and between the RTL and a netlist. The bench never depends on which bit it is.

The bench reads the same plusargs and predicts each macro's first failing address by walking March C- as the controller runs it, over addresses 0 to 255, with a 64-row macro checked only below address 64. A bit stuck at 1 fails the first read of 0 that reaches it and a bit stuck at 0 the first read of 1. The first failing address is the address of the earliest such read. Every row stuck at 1 is therefore found in up(r0,w1), before any row stuck at 0, which up(r1,w0) finds.

The `mbist_fault` run starts the BIST as `mbist` does. It captures MBIST_STATUS in full 1,600 `clk` cycles after run is set, when every stuck bit has already been read (up(r1,w0) ends at cycle 1,280) and done is still low (it rises near cycle 2,570). All 100 bits must be zero. The run then polls for done, and every macro must show its fail flag and exactly the predicted first failing address. It leaves the BIST and waits for `s_axis_tready`. No traffic follows, because the stuck bits would corrupt it.

=======================================  =========  ===========  ======================================================
Plusargs                                 Banks and  Context      Purpose
                                         rings      SRAM
=======================================  =========  ===========  ======================================================
`+test=mbist_fault +macro_sa1=90,165`    90         26           two rows stuck at 1. The collar must keep the first,
                                                                 although the last mismatch, in the final up(r0), is
                                                                 at 165
`+test=mbist_fault +macro_sa0=165`       165        37           a bit stuck at 0, found by a read of 1
=======================================  =========  ===========  ======================================================

The addresses 90 (0x5A) and 165 (0xA5) are complements, so each bit of every first failing address is seen both 0 and 1. In the context SRAM the same holds for bits 5:0 (26 and 37), and bits 7:6 are always 0.

Scan chain select
~~~~~~~~~~~~~~~~~

Each chain ends in the output select of `cim_scan_bypass`, which puts the chain's bypass flop or its tail on `scan_out[i]`. In the RTL and the synthesized netlist the tail is a tie-low cell. The layout flow connects the chain's last scan flop to pin B2 of the select in its place, and in the release layout the chains hold 1,456 or 1,457 flops. The test mode stage checks the select with rules that hold at all three levels, so the bench needs no knowledge of which level it runs on.

The stage sets test mode, holds `scan_en` high and takes the masks below in turn. For each mask `scan_in` is held at the flush value from the start of the SCAN_CONFIG write. Where a chain is left unbypassed, the flush goes on until 2,048 `clk` cycles after the write began, which is more than the longest chain. Then 256 random words are driven on the 16 `scan_in` pins. Every chain shifts whatever its bypass bit, and the pattern is shorter than the shortest chain, so it never reaches a chain's last flop.

======  ===========  ===============  =================
Mask    Flush value  Bypassed chains  Unbypassed chains
======  ===========  ===============  =================
0x5555  0            even             odd
0xAAAA  0            odd              even
0x0000  1            none             all
0xFFFF  0            all              none
======  ===========  ===============  =================

The stage fails when any of these is seen:

- a bypassed `scan_out[i]` that differs from `scan_in[i]` of the cycle before,
- an unbypassed `scan_out[i]` that is unknown when the pattern starts, or changes during the pattern,
- tails that are neither all 0 after both flushes, as the tie gives, nor all changed between the flush of zeros and the flush of ones (the table gives them as `scan_out` words).

A stitched chain shows the flush value at its tail, inverted when it holds an odd number of flops, so every tail changes with the flush. One tail that stays put among chains whose tails change is a broken select. A chain longer than 2,048 flops or shorter than 256 also fails the stage. With a flush of 1,024 cycles the release netlist failed on unknown tails, as it must.

==========================================  ==========  ===========  ==========  ======
Design                                      Simulator   After zeros  After ones  Result
==========================================  ==========  ===========  ==========  ======
RTL                                         both        0x0000       0x0000      pass
synthesized netlist of the release          four-state  0x0000       0x0000      pass
final netlist of the release                both        0x027F       0xFD80      pass
the same, chain 14 select pin A held at 1   four-state  0x027F       0xBD80      fail
==========================================  ==========  ===========  ==========  ======

On the final netlist the tails that read 1 after the zeros are those of chains 0 to 6 and 9, which hold 1,457 flops. The netlists ran the `bypass` run, in Verilator from three random starts and from all ones as the sign-off's gate-level runs do, and in the four-state simulator from unknowns, with the kit's cell models and no cell timing. The final netlist also passed `mbist` in both. The synthesized netlist ran in the four-state simulator only.

Measurements
~~~~~~~~~~~~

`block_cycles` is measured from the report times. For each lane we take the cycles from its first certificate record to its last, and the blocks (`blocks(length)`, padding included) of the certificates it reported after the first. The figure is the sum of the cycles over the sum of the blocks. Only records of certificates that a lane hashed in full count (status OK or MALFORMED with lookups). The workload keeps every lane busy over these windows, because certificates larger than half a ring arrive back to back and the input stalls on full rings (12,100 of 16,600 cycles). A lane that falls idle raises the figure and never lowers it. Both lanes give 80.00 on the current RTL.

The input rate is taken from the source's log. A stage first sends the message and entry headers, waits until the input has been idle for 64 cycles, and then counts the cycles from the first body beat offered to the last taken and the cycles with `s_axis_tready` low. Beats of 16 certificate bytes from eight flows in turn, and 32-byte beats of skipped messages from twenty flows in pairs, must see no low cycle. 32-byte beats from 64 flows in turn must take at most two cycles a beat, plus four.

MBIST_STATUS is polled with captures five `tck` cycles apart, each shifting out the done bit alone. The capture that first shows done is shifted out in full, so the fail flags and addresses are read in the cycle in which done is first seen. Done must come within 400 polls. In every run but `mbist_fault`, every fail flag must be 0, and so must every first failing address.

Results
~~~~~~~

All twelve runs pass on the current RTL in both simulators. The two `mbist_fault` runs were added for two collar mutants that no earlier run could show. One held bit 6 of bank 6's first failing address at 0, and the first fault run now reports 26 for 90 there. The other held bank 1's compare enable low, and both fault runs now miss its fail flag. The walker mutant on the extensions child (rtl/cim_der_walker.sv line 296) is caught since the second list inside the extensions element was added.

=============================  ==============  ==============
Sign-off figure                Before          After
=============================  ==============  ==============
mutants caught, all modules    27 of 30        28 of 30
mutants caught, control logic  19 of 20        20 of 20
lines reached                  99.5%           99.6%
branches reached               98.7%           98.8%
=============================  ==============  ==============

With the chain select stage in `mbist` the sign-off's function checks give the same figures as after, and the same two survivors.

Two mutants survive, and we leave them because no run of the RTL can show them.

- `u_tap.chain_bypass_reg[14]` stuck at 1 at pin A of the chain select inverter (rtl/cim_scan_bypass.sv line 23). The inverter's output then stays low, so the AND of B1 and B2 in the AO22 is always 0. Without the mutant that AND is 0 as well, because B2 is the tie-low tail, and `scan_out[14]` is the AND of `chain_bypass[14]` and `bypass_q` in both cases. No input sequence of the RTL can therefore show the mutant, and the chain select check passes with it. `make -f scripts/own.mk mutant-proof` proves this with the equivalence checker. A script holds the pin at 1 in a copy of the reference netlist of `cim_scan_bypass`, after checking that the pin is on `chain_bypass[14]`, and the checker proves the copy equal to the reference register by register. The 16 bypass flops and all 16 outputs therefore agree for every input sequence from every start state that the two share (under a second). `mutant-proof-bad` holds pin A1 of the same AO22 at 0 instead, which drops the bypass path, and passes only when the check ends in a difference at `scan_out[14]` and at no other output, with none left undecided. A proof that fails to run or ends without an answer fails the target. The tools notes give the commands and settings (section Mutant proof). The mutant shows once the layout flow connects the last flop of chain 14 to pin B2, and on the final netlist the chain select check then fails (Scan chain select), as does the scan shift check (Own checks).
- `u_report.count[2]` stuck at 0 in the full compare (rtl/cim_report.sv line 36). The compare then also holds at a count of 20, but the count never exceeds the queue depth of 16, so no input gives a difference. The check's proof of equivalence does not finish within its time limit, so the mutant is counted as a survivor.

An earlier RTL failed eight runs on one fault. When a flow's entry header completed in the cycle after its previous certificate's last bytes, the lane that certificate used still counted as held, so the entry got NO_LANE whenever the other lane was bound (in `contexts`, flow 1, index 1 in cycle 504). The specification releases a lane when its tracker has sent the certificate's last byte, and the RTL now does so.

Each kind of check below was seen to fail on a bad input, a changed copy of the RTL or a wrong expectation.

=================================================================  =========================================================
Bad input                                                          Failure
=================================================================  =========================================================
report output registers load in every cycle                        `m_axis` beat changed before it was taken
tracker timers never stand still                                   TIMEOUT and LIST_SKIPPED records in `backpressure`
`s_axis_tready` rises before initialization ends                   ready 5 cycles after `rst_n`, before the 256-row
                                                                   initialization
bench expects MBIST_STATUS one bit longer                          register length check in `mbist`
chain 3 always shows its bypass flop                               chain 3 leaves its tail value under 0x5555 and 0x0000 in
                                                                   `mbist` and `bypass`
pin A1 of chain 14's select held at 0                              `scan_out[14]` is 0 where the bypass flop should show,
                                                                   under 0x5555 and 0xFFFF
walker pushes every child of the extensions element                one lookup too many in `certificates`
collar compare never enabled (`check_q` held 0)                    every fail flag 0 in both `mbist_fault` runs, while
                                                                   `mbist` passes
collar first failing address with bit 6 held 0                     address 26, not 90, for 10 macros in the first
                                                                   `mbist_fault` run, while the second passes
collar overwrites the first failing address                        address 165, not 90, in the first `mbist_fault` run
TAP captures fail flags and addresses before done is seen          MBIST_STATUS not zero in mid-March in both
                                                                   `mbist_fault` runs
`mbist_fault` without `+macro_sa0` or `+macro_sa1`                 the run fails, naming the missing plusargs
=================================================================  =========================================================

The bench checks the chain select at every level, but not what the chains carry, which the scan shift check covers on the netlist. Of memory faults it models only stuck-at bits, so the collars are not tried on coupling or address decoder faults.

Own checks
----------

These checks cover what the sign-off command does not measure. They run from the make rules in scripts/own.mk, on the placed database by default (`OWN_STAGE=placed`) or on the routed one (`OWN_STAGE=final`), and write their logs under build/own. Figures are printed as `FIGURE name value` lines. A check that cannot run fails, and that includes a missing input, an unparsed line, a crash and a time-out of 30 minutes. `make -f scripts/own.mk own-checks` runs all of them, and `own-bad` runs each one on a bad input that it must reject.

===============  ====================================  ==========================================================================
Target           Input                                 Passes when
===============  ====================================  ==========================================================================
`own-scan`       netlist written from the database,    every `scan_out` matches its chain's flop count and inversion in each of
                 chain order file                      four bypass masks
`own-xcheck`     RTL, synthesized netlist              `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` and `tdo` are never
                                                       unknown after reset, and initialization ends
`own-targets`    database, floorplan DEF               SLVT cells are at most 32% of the standard cells, the starting
                                                       utilization is within a point of 54%, and on the routed database the
                                                       port register skew of each clock is within 5% of its period
`own-ir`         database, bump table                  the worst drop of each rail is within 3% of 0.63 V for each load
`own-exit`       netlist written from the database,    after random scan data, one capture and the exit from test mode, no
                 chain order file                      beat leaves early, ready waits for the exit reset and initialization,
                                                       and a certificate workload gives every expected report (8 seeds)
===============  ====================================  ==========================================================================

`make signoff` runs them on the final layout, after the floorplan check (`check-floorplan-final`), which there adds the routed wires to its layer check and follows each scan link through the repair's buffers and inverter pairs.

Speed grades. From release 3.0 `own-targets` and `own-ir` take the `clk` period of the grade from the constraints (`OWN_GRADE`, 1000 by default, passed on as `CIM_GRADE`), so the port register skew is held to 5% of that grade's period and the IR loads run at its period with the macro power scaled to it. `make own-final` runs every check at 1 GHz and `own-targets` and `own-ir` once more at 850 MHz (build/own/final_850). After the two sign-off runs, `make sdc-bounds` reads the constraints as each run read them (timing/MODE/SS/effective.sdc) and checks that the crossing bounds between `tck` and `clk` and the bound from `rst_n` equal that grade's period in every mode, and that `clk` has that period in func, capture and mbist (design review SG-3).

Scan shift
~~~~~~~~~~

The netlist is written from the layout database and runs from an unknown state with the kit's cell models, our macro models and no cell timing. The bench loads SCAN_CONFIG through the TAP with test mode set, holds `scan_en` high and shifts random bits into all 16 chains at once with `clk` at 10 ns. The script counts each chain's flops and reads its inversion at `scan_out` from the chain order file. Lockup latches add neither a cycle nor an inversion, so the inversion must equal the flop count modulo 2, or the order file is rejected. A bit driven into a chain of n flops in cycle j must leave it in cycle j + n, inverted as the file says. The bench repeats this for the bypass masks 0x0000, 0xFFFF, 0x5555 and 0xAAAA, where a bypassed chain is one flop without inversion, and compares at least 256 bits for each chain and mask.

The kit's flop models are built on UDP tables. Verilator 5.046 compiles them, but it orders their updates within one clock edge freely, and five of the 16 chains of the trial layout failed there while the four-state simulator passed them all. The check therefore runs in the four-state simulator. The bench itself also builds and runs in Verilator.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

The bench starts the RTL or the synthesized netlist from an unknown state. It holds `rst_n` low for 8 `clk` cycles with `trst_n` low at the same time, releases both and runs 600 cycles at 850 MHz with both streams idle, while it reads IDCODE through the TAP. The stream outputs are sampled in every `clk` cycle from the release of `rst_n`, which is stricter than waiting for initialization to end, and `tdo` at every rising `tck` edge after the release of `trst_n`. `scan_out` is not checked. The run fails if `s_axis_tready` has not risen by the end or IDCODE reads wrong.

In release 2.0 this check first failed on the RTL (run r16): each SRAM wrapper's clock assertion fired on the first macro clock edges, whose access, BIST and scan enables were still unknown in the four-state run. The assertion now leaves out an edge whose reasons are unknown, which changes nothing in two-state runs, and the check passes on the RTL and the synthesized netlist.

Clock gates
~~~~~~~~~~~

From release 2.0 each SRAM wrapper gates its macro's clock. A gate that stays open changes no output, so the assertion `clock_only_on_access` in each wrapper fails on a macro clock edge without an access or `scan_en` (release 2.0 also allowed one in any MBIST cycle). The unit benches cover the gates as follows (`make unit`, `make unit-bad`):

- cim_test_tb counts clock edges at each macro: none with test mode alone and no access, 10 of 10 with `scan_en`, exactly two over a write and a read, none with MBIST selected and no access, and one for each access of March C- (2,560 at the bank and the lane ring, 640 at the context SRAM). It checks each macro's MBIST fail flag on its own, read through the TAP.
- Negative runs leave each wrapper's gate open (table 10, lane 11, reassembly 9, test 8 to 10) and must be caught by the wrapper's assertion by name. Test 11 to 13 hold a gate closed, which March C- catches by that macro's fail flag (release 2.0's enable let such a gate pass, design review G-2), and test 14 to 16 restore release 2.0's enable, which the assertion catches in the first MBIST cycle without an access.
- At gate level, sign-off's faults check holds the gate of a bank, a lane ring and the context SRAM closed in the final netlist of the metal-only ECO; gate-level MBIST must then fail, and the own MBIST record check must name that macro (section Gate-level MBIST record).
- The four-state unit runs hold the wrapper assertions off for the first clock edges, before the collars' registers leave their unknown start.

The register gates that synthesis makes are proved with the rest of the netlist by the equivalence check, which reads synthesis's hints (tools notes). `make shift-hops` gives the hold slack of the scan hops at FF by whether a hop stays behind one register gate, from a whole sign-off run's shift timing, and `make shift-hops-bad` must stop it on a table without one flop's slack. `make power-units` splits a sign-off run's power by unit and by part (macros, registers, clock tree, clock gates, other logic), and `make power-units-bad` must stop it on a report whose instance the DEF lacks.

Cell and clock targets
~~~~~~~~~~~~~~~~~~~~~~

- The SLVT share counts standard cells whose master ends in `_SL` against all standard cells. Taps, macros, fill and decap cells are left out.
- Utilization is the area of standard cells, taps and macros over the core area, with fill and decap cells left out.
- A port register takes D from an input pin or drives an output pin, on `clk` (the stream ports) or on `tck` (`tms`, `tdi`, `tdo`). Its insertion delay is the propagated clock latency at its clock pin, with no derate or uncertainty, at SS and at FF. The skew is the spread of these latencies over the port registers of one clock.
- The placed database has no clock tree, so its latencies are reported without a bar. A routed database without a clock tree fails.

Static IR drop
~~~~~~~~~~~~~~

The loads, supply sources and macro power are described in the IR note (Doorframe-CIM static IR drop), which also holds the results.

Exit from test mode
~~~~~~~~~~~~~~~~~~~

`own-exit` checks the exit rule of the plan (Reset and initialization) on the netlist written from the database, where scan data can reach every flop. The bench tb/exit/scan_exit_tb.sv is a new top around the main bench's interface, TAP driver, source, sink, checker and model, and it runs in the four-state simulator with zero delays. After the usual power-up it loads SCAN_CONFIG with test mode set and no chain bypassed, raises `scan_en` and shifts random bits into all 16 chains for the longest chain's length plus 256 cycles. The bits that leave at `scan_out` are compared with the chain order file, so we know that the chains were loaded. It then drops `scan_en` and gives exactly one capture edge. The `clk` pin stops after that edge while the TAP clears SCAN_CONFIG, and it restarts after the update, so the exit is counted in `clk` cycles from the update.

After `s_axis_tready` has risen, four flows send chains of three certificates of 1,000 to 1,700 bytes (TLS 1.2 and 1.3, some malformed) among two flows of other messages, with table entries for some keys, three table reads, an ID read and the three counters. The records are matched against the model's as in the main bench.

A run fails when any of these is seen:

- `m_axis_tvalid` high or unknown at any time from power-up until `s_axis_tready` rises after the exit, or a record that was not expected,
- `s_axis_tready` not low in test mode, or rising less than 264 cycles after the update (the 8-cycle exit reset and the 256-row initialization),
- an expected record still missing 20,000 cycles after the last beat was taken, or a lane that hashed no certificate,
- a wrong chain bit while loading, or a capture of more than one edge.

On the RTL, where the chains are not stitched, the same sequence gives 271 cycles from the update to `s_axis_tready`: two synchronizer stages, the stretch of 8, two reset stages, the 256 rows and the registers behind them. The `mbist` run of the main bench prints 263 for the same exit because it counts from the end of the TAP scan, with `clk` running, half a `tck` period (eight cycles) after the update.

scripts/scan_exit.py runs the bench with seeds 1 to 8 (`OWN_EXIT_SEEDS`), each with other scan data and another workload. It prints `FIGURE exit_*` lines, the faults of each seed and a last line `EXIT PASS` or `EXIT FAIL` with the first fault. A missing or unparsed result line, a simulator exit other than 0 and a time-out are faults. Several seeds are needed because the state that scan leaves decides whether a fault shows at all.

`own-exit-bad` runs tests/cases/exit_stretch_cut.awk over the netlist. It ties the outputs of the stretch counter `u_reset.stretch_count` high, so the counter reads zero and the functional reset ends two cycles after the test hold. The awk script fails unless it finds all four counter bits. With seed 1 the check must then report::

  scan_exit: FAIL seed 1: s_axis_tready rose 263 cycles after the TAP update, before the 8-cycle exit reset and the 256-row initialization (264)

On the routed block with the handshake gating, seeds 2, 4 and 8 fail and the other five pass. In each failing seed `m_axis_tvalid` is high for one cycle right after the synchronized hold falls, and the sink takes that beat as the first of a record. `u_reset.reset_stage` and the report queue's local reset `u_report.reset_q` are scan flops, so after the capture they can hold 0, and the report logic then runs for two cycles on scan data. The hold falls after the second edge, one cycle before `reset_q` clears the valid register. The gate now follows the unscanned reset source, which stays active through the exit stretch (RTL freeze, section Changes after the freeze), and on the routed block of commit 5195388 all 8 seeds pass: `s_axis_tready` rises 271 cycles after the update, nothing leaves in test mode, 32,832 chain bits and 152 reports were checked. A netlist routed before the gating fails every seed in test mode, with `m_axis_tvalid` high or unknown in 1,253 to 1,800 cycles of test mode, in which the sink took 224 to 498 records.

Bad inputs
~~~~~~~~~~

==================  =============================================================  ==================================================
Target              Bad input (tests/cases)                                        Expected failure
==================  =============================================================  ==================================================
`own-scan-bad`      `scan_chains_short.awk` drops the last flop of chain 5 from    chain 5 fails with masks 0x0000 and 0x5555, and no
                    the order file and flips its inversion                         other chain fails
`own-xcheck-bad`    `xcheck_unreset.v`, a stand-in netlist whose                   `m_axis_tvalid` is unknown after reset
                    `m_axis_tvalid` register has no reset
`own-targets-bad`   `targets_slvt.def.sh`, five cells of which three are SLVT      SLVT share of 60%, starting utilization of 4%
`own-ir-bad`        `ir_bumps_unparsed.csv`, a bump table with an unknown net      unparsed bump line
`own-exit-bad`      `exit_stretch_cut.awk` ties the exit stretch counter's         `s_axis_tready` rises before the exit reset and
                    outputs so that it reads zero                                  initialization are over
`sdc-bounds-bad`    the 1 GHz run's constraints held to the 850 MHz period         the clk period and every bound differ, in every
                                                                                   mode
`paths-bad`         a sign-off timing table with a cut slack row                   the class report stops on the short row
==================  =============================================================  ==================================================

Results on the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed database of `cim_matcher` with 136,224 standard cells and 28,599 scan flops, before the clock tree. All four checks and their bad inputs together ran in under 30 seconds.

=====================================  =================================================
Figure                                 Value
=====================================  =================================================
scan shift                             passes, 16 chains of 1,787 to 1,788 flops, 4 masks
unknowns after reset                   none in the RTL or the synthesized netlist
initialization ends                    cycle 250 (RTL), 251 (netlist) after `rst_n` rises
SLVT share                             3.95% (5,381 cells)
utilization                            54.8%
port registers                         740 on `clk`, 11 on `tck`
port register latency, `clk`, SS       1,759 to 5,312 ps (no tree, not judged)
IR drop                                fails for hashing and MBIST (IR note)
=====================================  =================================================

Unknowns in the equivalence reference
-------------------------------------

The equivalence check proves the placed netlist against a reference written from the RTL. That reference lists two kinds of open value, x constants and a read past the end of an array. Neither can be reached from the pins, so the frozen RTL stays as it is, and the job runs in the strict setting, in which the netlist must agree whatever value an x of the reference takes. The placed netlist of commit 5653bae passes it (`make equiv`, 18 s). Earlier runs let an x of the reference take any value. The RTL itself assigns no x. No literal in rtl/ has an x bit, a lint run of synthesis that refuses such literals passes, and Verilator's lint with `-Wall` gives no width or range warning on rtl/.

x constants
~~~~~~~~~~~

The reference writes an if/else-if chain or a case in a clocked block as a parallel mux ahead of the register's load mux. Where no branch writes the register, the parallel mux has an x on its no-match input, and in exactly that case the load mux keeps the register's own value, so the x reaches no register. The 2-lane reference has 21 of them, 9 outside the lanes and 6 in each lane:

===========================================================  =================================
Register                                                     Place
===========================================================  =================================
`u_tap.ir_shift`                                             rtl/cim_tap.sv lines 109 to 116
`u_tap.ir`                                                   rtl/cim_tap.sv lines 118 to 125
`u_tap.dr_shift`                                             rtl/cim_tap.sv lines 186 to 193
`u_tap.test_mode_reg`, `chain_bypass_reg`, `bist_run_reg`    rtl/cim_tap.sv lines 196 to 213
`u_mbist.state`                                              rtl/cim_mbist.sv lines 58 to 94
`u_config.access_valid`                                      rtl/cim_config.sv lines 101 to 136
`u_config.record_word`                                       rtl/cim_config.sv lines 161 to 169
`u_reader.active` of each lane                               rtl/cim_lane_reader.sv lines 78 to 110
`u_reader.first`, `u_reader.left` of each lane               rtl/cim_lane_reader.sv lines 112 to 125
`u_lookup.issue` of each lane                                rtl/cim_lane_lookup.sv lines 156 to 187
`u_lookup.req_key`, `u_lookup.req_kind` of each lane         rtl/cim_lane_lookup.sv lines 194 to 207
===========================================================  =================================

Read past the end
~~~~~~~~~~~~~~~~~

The read past an end appears only at 3 lanes, which the first equivalence run still had. It is `timeout_by_lane[abort_lane]` in rtl/cim_reassembly.sv line 894, which sets the status of an abort transfer. The RTL widens `abort_timeout` to four entries with zeros (line 881), but the reference drops that pad and reads the 3-bit `abort_timeout` with the 2-bit `abort_lane`, which leaves index 3 open. `abort_lane` comes from the priority encoder at lines 886 to 889, which gives only 0 to LANES-1, so index 3 never occurs. At 2 and 4 lanes the index fits the array, and the reference has no such read. The other padded read, `ready_by_lane[lane_out.lane]` at line 882, keeps its pad in the reference.

Check with strict unknowns
~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked both arguments with the job in its strict setting, in which the netlist must agree whatever value an x of the reference takes. The netlist is the synthesized one, without scan chains, against the reference of the same RTL, and the job is otherwise that of the flow.

=============================================================  ======================  =========  ======
RTL                                                            Setting                 Result     Time
=============================================================  ======================  =========  ======
commit ed1a874, 2 lanes                                        strict                  proved     23 s
commit ed1a874, 3 lanes                                        strict                  proved     26 s
copy with `s_axis_tready` x while `reset_hold` is set          strict                  no proof   382 s
the same copy                                                  any value for an x      proved     26 s
=============================================================  ======================  =========  ======

The last two rows show that the lenient setting passes an x that the pins can reach, while the strict one ends without a proof (exit 2), which counts as a failure. The flow's job now uses the strict setting on the placed netlist, with scan chains, as given above.
