=======================
hre_chip Design Review
=======================

1. Result
=========

The plan of hre_chip was reviewed before any design work by reviewers who had
only the customer requirements and the plan. They worked concrete cases through
it and recomputed its budgets (cases R1 to R11). A second reading of the
revised plan, on paper, added cases S1 to S5. Every case below has its fix in
the specification and the test or run that is to cover it. Section numbers
refer to the specification unless the interface specification is named, and the
results of the runs stand in the run records.

The findings are listed below.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| R1   | Shift pulses the groups 10 ns apart and  | critical | The scan enable is synchronized in the clock root    | scan shift simulation (shift,        |
|      | capture follows in the next slot, so     |          | and applied only at a round boundary, with one idle  | capture, shift, pulse order, idle    |
|      | scan_en would have to switch every gate  |          | round on entry to capture and on return to shift.    | rounds), capture timing in sign-off  |
|      | within one 10 ns slot across the die. A  |          | The SE pins and gate enables are driven from that    | at both corners                      |
|      | late or early edge adds or loses a       |          | register, so every capture path has at least 40 ns   |                                      |
|      | group's pulse, and group 3 leaves        |          | (specification, section 11.2).                       |                                      |
|      | capture paths only 10 ns.                |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R2   | Scan replacement turns the slot counter  | major    | The clock root's flops are left out of scan by an    | CI floorplan and scan check (no      |
|      | on the ungated clk into a scan flop. In  |          | explicit list and reset by rst_n (section 11.1).     | clock-root flop in a chain), scan    |
|      | shift it loads its scan input, so group  |          |                                                      | shift simulation (pulse count per    |
|      | 0 pulses on every edge and groups 1 to 3 |          |                                                      | group)                               |
|      | never shift.                             |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R3   | The SPI clock runs only inside a frame,  | critical | The SPI domain is reset asynchronously by spi_cs_n   | spi and resets runs                  |
|      | so a reset released through a            |          | high or the core reset and released by the falling   |                                      |
|      | synchronizer on it loses the first bits  |          | chip select, with no synchronizer. Lead time,        |                                      |
|      | of the first frame, or of every frame if |          | ignored frames and the held write request are        |                                      |
|      | chip select joins the reset.             |          | specified (interface, section 2).                    |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R4   | The weight port is read in almost every  | major    | Table writes are posted and committed in a free      | recipe and workload runs             |
|      | cycle of a line, so a host write         |          | cycle of the owner's port, weights only between      |                                      |
|      | mid-line corrupts a pixel, and a mode 0  |          | lines. WRITE_PENDING and WRITE_REFUSED pace the      |                                      |
|      | slave cannot hold the host off.          |          | host. The load rate while streaming and the minimum  |                                      |
|      |                                          |          | blanking are specified (interface, sections 5.1 and  |                                      |
|      |                                          |          | 7).                                                  |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R5   | BIST started mid-line switches A_BIST_EN | major    | A start is refused unless the pipeline is idle.      | bist run, bist run on the final      |
|      | while macros are being read, and march   |          | Valves are held at 0. A_MEN and A_BIST_MEN are low   | netlist in gate simulation           |
|      | data reach the valves and the object     |          | one cycle around every A_BIST_EN change. A_BIST_EN   |                                      |
|      | table. In capture A_BIST_EN comes from   |          | is gated by test_mode after its register. Tables are |                                      |
|      | scan-loaded flops.                       |          | reloaded after BIST (section 12).                    |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R6   | The output pads' capacitance limit (0.66 | major    | Outputs use sg13g2_IOPadOut30mA. The 10 pF load      | capacitance and port budgets in      |
|      | to 2.63 pF at the slow corner) is far    |          | stays in the constraints, and each output pad's      | sign-off at both corners             |
|      | below the 10 pF board load, so every     |          | outside pin is held to the range of its delay tables |                                      |
|      | output fails the capacitance check.      |          | in the sign-off configuration, with the reason       |                                      |
|      |                                          |          | written there.                                       |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R7   | Two 784.48 um macros with 40 um halos on | major    | Macros sit flush with the core edges, with halos     | CI floorplan and scan check (rows,   |
|      | both sides do not fit a 1,720 um core,   |          | only on sides that face cells. The centre channel    | halos, overlaps)                     |
|      | and the remaining gap cannot hold the    |          | holds the clock root and routing. SPI and registers  |                                      |
|      | SPI and register block.                  |          | move into band A (section 13).                       |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R8   | The core was sized from synthesized      | major    | Starting utilization counts cells after scan         | CI floorplan and scan check          |
|      | cells, but scan replacement after the    |          | replacement plus macros, and the core is sized from  | (utilization before repair)          |
|      | floorplan adds 14,500 to 16,300 um2 per  |          | that area (section 13.1).                            |                                      |
|      | 1,000 flops, so placement starts near    |          |                                                      |                                      |
|      | 56%.                                     |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R9   | Chains stay inside their group, so each  | major    | Groups stay in the RTL at register granularity,      | CI floorplan and scan check (flops   |
|      | group must hold a quarter of the flops   |          | listed in a table and tuned from the netlist's       | per group, chain lengths)            |
|      | within 1%. Whole units cannot be         |          | counts after the first synthesis and once CLASSES is |                                      |
|      | balanced that finely, and 3 or 5 classes |          | fixed. Moving flops in the netlist was rejected      |                                      |
|      | do not split evenly.                     |          | because equivalence would no longer cover the test   |                                      |
|      |                                          |          | clocking (section 11.1).                             |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R10  | A workload on fill-loaded tables gives   | major    | The workload loads its recipe's weights and          | workload run and its power window,   |
|      | the multipliers nearly constant          |          | coefficients in full with distinct words, and the    | correction run, mutants in sign-off  |
|      | operands, which understates power and    |          | correction table gets a fill plus distinct entries   |                                      |
|      | IR, and lets address faults survive as   |          | where objects lie. A separate run checks correction  |                                      |
|      | mutants.                                 |          | addressing. The power window excludes the load.      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| R11  | A table word read one pixel ahead into   | minor    | Each word is read from the band counter 2 to 4       | correction run                       |
|      | the pin register is overwritten by the   |          | cycles ahead of its band pair and held for both      |                                      |
|      | next read, so samples are corrected with |          | samples (section 4).                                 |                                      |
|      | another band's entry.                    |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| S1   | The driver board cannot tell on which    | major    | The load phase is fixed by the release of rst_n.     | valve_phase run                      |
|      | core edge the valves change, because the |          | Released 2 to 6 ns after a clk edge, it puts the     |                                      |
|      | load phase is set by reset release       |          | load edges on fixed clk edges after it, and the      |                                      |
|      | through a synchronizer and no pin shows  |          | board samples on them (interface, section 8).        |                                      |
|      | it.                                      |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| S2   | The timeline is never cleared, so stale  | critical | All 1,024 slots are cleared after reset release,     | resets and bist runs                 |
|      | or random masks fire valves after        |          | after PIPE_RESET and after BIST, with the valves     |                                      |
|      | power-up, after a reset in traffic and   |          | held at 0 and the receiver disabled meanwhile. BIST  |                                      |
|      | after BIST.                              |          | and reset also empty the run lists (sections 7.1 and |                                      |
|      |                                          |          | 8.2).                                                |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| S3   | The tester cannot see the round, so      | major    | The round phase is driven on valve[12] in test mode. | scan shift simulation, shift run     |
|      | shift and capture counts slip by one     |          | The scan enable stays asynchronous and synchronized  |                                      |
|      | round when scan_en changes near the      |          | (the R1 fix), and the protocol asks for scan_en to   |                                      |
|      | deciding clk edge.                       |          | change only in slots 2 and 3, away from the edge     |                                      |
|      |                                          |          | that samples it, which fixes every count (section    |                                      |
|      |                                          |          | 11.2).                                               |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| S4   | The slot from which a reject's valve     | major    | A reject carries the slot of the object's first line | objects and encoder runs             |
|      | delay counts is undefined, and a long    |          | and its length in slots. The distance is added to    |                                      |
|      | object closes only after the valve slot  |          | that slot. A reject whose first valve slot has       |                                      |
|      | of its first line has come.              |          | passed is dropped with REJECT_LATE (section 8.3).    |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| S5   | A recipe change can score a pixel with   | major    | The recipe is sampled at each line's first sample    | recipe run                           |
|      | another recipe's coefficients, when the  |          | and carried with every pixel to the scorer, which    |                                      |
|      | scorer is still on pixel 127 as          |          | reads that recipe's coefficients (section 3).        |                                      |
|      | projection starts the next line.         |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

2. Review of the implementation
===============================

A reading of the implementation at commit d97c1a5, with the layout of commit
e482e69 and the whole runs on the layout of d7e0a72, found the cases below.
Each has its fix or the reason for none and the run that covers it.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| L1   | The own fill puts metal 0.42 um from     | major    | Extracted with every fill shape as grounded metal,   | make fill-timing, run record 10,     |
|      | signal wires, and the extraction reads   |          | the fill at 0.42 um cut shift hold at the fast       | closing runs drc                     |
|      | the DEF, which holds no fill. Fill that  |          | corner from 27 to 3 ps. Fill now keeps 1.5 um from   |                                      |
|      | loads a capture clock more than its data |          | clock wires and 0.5 um on the layers next to them,   |                                      |
|      | eats the fast-corner hold margin unseen. |          | which raises hold in every mode, and density still   |                                      |
|      |                                          |          | passes (run record 10).                              |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| L2   | The functional run counts 28 exceptions  | major    | Specification section 10.4 lists every exception by  | sign-off exceptions audit,           |
|      | and 9,639 excepted endpoints against     |          | mode with its endpoints and reason. The figure is    | flow/exceptions.tcl                  |
|      | 39,498 timed, with no table that shows   |          | the sum of the path exceptions' counts, mostly the   |                                      |
|      | what each covers or that no path inside  |          | test-mode reset bound. Every same-clock pair keeps   |                                      |
|      | one clock is cut.                        |          | all its endpoints, and no exception needed           |                                      |
|      |                                          |          | narrowing.                                           |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| L3   | The drop limit takes the simulated power | major    | Each case now takes its busiest stretch: the         | closing runs power and ir,           |
|      | as peak power, but both windows held     |          | workload's busiest line and the whole shift rounds   | specification section 14             |
|      | idle stretches (the shift case's whole   |          | after the chain fill. Power and drop are given per   |                                      |
|      | run included resets and register reads). |          | rail (section 14).                                   |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| L4   | The README's picture and results came    | minor    | Both are renewed from the closing runs, and each     | README                               |
|      | from the layout of d7e0a72, which was no |          | figure names its run and commit.                     |                                      |
|      | longer the design.                       |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| L5   | No worst setup and hold path of each     | minor    | The closing run record names the worst setup and     | closing run record                   |
|      | mode was named, so the margin left and   |          | hold path of each mode at its corner, what limits    |                                      |
|      | the next step were unknown.              |          | it, and what would be tried next.                    |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

3. Review of the release 1.1 change
===================================

The plan of release 1.1 (specification, section 16) was reviewed once before
the change was made, by a reviewer who had only the requirements, the plan and
the documents and sources of release 1.0. The timing of the mask, the
old-or-new rule at a load edge, the reset values and the chain arithmetic
(3,685 flops, tolerance 304.0 to 310.2) were worked through and held. No
finding was critical. The findings are listed below.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| E1   | The 1.0 testbench reads its cases from   | major    | The patched testbench reads the cases that are       | sign-off bench of release 1.1 passes |
|      | ``tests/cases/`` under the project root, |          | generated again in the patched copy, and the patched | on the patched design and fails on a |
|      | so a patched bench would read the 1.0    |          | design description names that folder.                | copy without the mask gate (fault    |
|      | cases: its SPI and reset runs expect ID  |          |                                                      | ``mask_gate_removed``)               |
|      | 0x48524531, fail on 0x48524532, and no   |          |                                                      |                                      |
|      | new case runs.                           |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| E2   | The latency and four-state benches also  | major    | Both benches are in the patch, and the own checks of | make signoff: latency on the patched |
|      | require ID 0x48524531, so the four-state |          | release 1.1 use the patched RTL and testbenches and  | RTL, four-state reset on the ECO     |
|      | check fails on the ECO netlist, and the  |          | the ECO netlist.                                     | netlist                              |
|      | latency check on ``rtl/`` checks 1.0.    |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| E3   | The locked ``cells`` is now the planned  | major    | The lock was taken again and the size ratio dropped. | sign-off size check of both          |
|      | 31,000. With the 1.0 configuration's     |          | The default ratio of 1.5 gives the same bar of       | configurations                       |
|      | size ratio of 0.75 the bar becomes       |          | 46,500 cells, and the README says so.                |                                      |
|      | 23,250 and the size check fails at       |          |                                                      |                                      |
|      | 28,764 logic cells.                      |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| E4   | The 1.0 SPI case reads and writes 0x11   | minor    | Address 0x11 leaves the unmapped set and reads       | spi run of the patched bench         |
|      | as an unmapped address and expects 0.    |          | 0x0000FFFF from reset. The unmapped check moves to   |                                      |
|      | With VALVE_MASK there, the check would   |          | 0x12, and the reset-value loop reaches 0x12.         |                                      |
|      | silently become a read-write check, and  |          |                                                      |                                      |
|      | "exactly as 1.0" would be false.         |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| E5   | The identity is folded into the read     | minor    | The cell estimate counts the edit of bits 0 and 1    | sign-off frozen and equiv checks of  |
|      | multiplexer, so changing it is a logic   |          | (specification, section 16.3) and was confirmed on   | release 1.1, cells_added goal        |
|      | edit of existing cells (the address-0    |          | the 1.0 database. The edit masks the old term of bit |                                      |
|      | term moves from bit 0 to bit 1), not two |          | 0 and adds it to bit 1, so no 1.0 cell is removed.   |                                      |
|      | tie cells, and may remove 1.0 cells that |          |                                                      |                                      |
|      | the frozen check then reports.           |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

4. Review of the release 1.2 change
===================================

The plan of release 1.2 (specification, section 17) was reviewed once before
the change was made, by a reviewer who had the requirements, the plan and the
documents, RTL, macro model and testbench of release 1.0. The diagnosis of the
slow idle fill, the macro's held output in a write cycle, the chain arithmetic
and the one-bit identity edit were worked through and held. The slack of the
table address and enable paths was not known then, so the ECO script reports
it before and after the edit (specification, section 17.2). The findings are
listed below.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| F1   | A first plan counted a final word-0 read | critical | WRITE_PENDING falls when the last word commits, as   | bist run: a second fill refused at P |
|      | inside the fill. A fill that ends in     |          | before. The word-0 read after a commit to word 0     | + 2,048 and accepted at P + 2,049;   |
|      | mid-line either reads word 0 while a     |          | waits for a cycle outside a line with no write       | shift run: fills while lines stream, |
|      | pair is held, so that sample (p, 2j+1)   |          | waiting, and is no part of the post.                 | every sample from the model          |
|      | takes pixel 0's band-1 entry, or, gated  |          |                                                      |                                      |
|      | like the prefetch, stays pending until   |          |                                                      |                                      |
|      | the line ends, about 5,400 cycles past   |          |                                                      |                                      |
|      | the bound.                               |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F2   | RX_RESET resets only the receiver.       | major    | Correction closes its open line while RX_RESET is 1  | resets run: line stopped after pixel |
|      | Correction keeps its line open, never    |          | and reads word 0 ahead of any write. The fault was   | 63, next line's pixel 0 checked;     |
|      | sees the end event and never reads word  |          | first confirmed on release 1.1 and is listed for     | fails on release 1.1 (make           |
|      | 0, so the next line's pixel 0, bands 0   |          | releases 1.0 and 1.1 in the README.                  | r12-bench-test)                      |
|      | and 1, are corrected with the stopped    |          |                                                      |                                      |
|      | line's last held entry.                  |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F3   | Posts to correction are held during      | major    | Write requests are qualified by a flop of correction | resets run (a line streaming) and    |
|      | PIPE_RESET only because the reset's      |          | that is 0 during its reset and in the cycle after    | bist run (no lines): the post stays  |
|      | word-0 reads beat writes in cycles       |          | it. Release 1.1 already commits during PIPE_RESET    | pending; the first fails on release  |
|      | without samples. Once writes beat the    |          | where a line streams.                                | 1.1 (make r12-bench-test)            |
|      | idle read, a post commits during         |          |                                                      |                                      |
|      | PIPE_RESET.                              |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F4   | At a line end the last pair's read wraps | minor    | The specification derives the bound from the read    | shift run: a fill across a line end, |
|      | to word 0 and the end event reads it     |          | pattern (section 4.1): the last word commits at most | refused at 2,732 and accepted at     |
|      | again, so a fill across it needs 2,732   |          | 2,732 cycles after the post, and a new post is       | 2,733 after the post                 |
|      | cycles, one more than the stated 2,731.  |          | accepted from 2,733 (interface specification,        |                                      |
|      |                                          |          | section 5.5).                                        |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F5   | The bench sees only pins, the SPI write  | major    | Counts start at the cycle in which the post is taken | the twelve runs, each within its     |
|      | crosses asynchronously and a read frame  |          | and are checked by a second post refused one cycle   | budget (specification, section 17.4) |
|      | spans about 480 cycles, so an exact      |          | early and accepted on time. The interface            |                                      |
|      | count cannot be read off WRITE_PENDING.  |          | specification gives the exact cycle of a taken write |                                      |
|      | Cycles 2 and 6 after a first sample are  |          | and of a line's sample 0. Read positions are left    |                                      |
|      | reads, the model applied a mid-line fill |          | out and named (specification, section 4.3), the      |                                      |
|      | at the line's end, and 68 position cases |          | model times commits cycle by cycle, and each run's   |                                      |
|      | did not fit the runs' budgets.           |          | cycle budget was worked out first (section 17.4).    |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

The testbench of release 1.2 then found a fault outside the plan (F6), and
its fix, a count of waiting line ends in the scorer, was reviewed once more
by a reviewer who had the specification and the RTL of releases 1.1 and 1.2.
That review worked order, counting, reset and the object merge FIFO through
a bench of projection, scorer and object merge, and found F7 to F9. The
specification describes the result in section 7.4 and section 17.1.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| F6   | A one-sample line that ends within the   | major    | The scorer counts further waiting line ends in       | scenes run: a one-sample line after  |
|      | scorer's latency (about 51 cycles) after |          | last_extra (4 bits, at most 13 can wait) and sends   | a full line; fails on release 1.1    |
|      | a full line's end: the scorer keeps one  |          | them one a cycle once its pipeline is empty.         | (make r12-bench-test)                |
|      | waiting line end as a flag, so the two   |          |                                                      |                                      |
|      | ends merge, object merge misses one and  |          |                                                      |                                      |
|      | the full line's objects close a line     |          |                                                      |                                      |
|      | late (OBJECT_COUNT 0x108 for 0x10a). A   |          |                                                      |                                      |
|      | fault of releases 1.0 and 1.1.           |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F7   | With the count, a full line with 32 runs | major    | A third line end in a row with no label between them | bist run: a full line with 32 runs,  |
|      | and 18 or more one-sample lines send up  |          | is dropped (quiet_ends, 2 bits), since the first two | 24 one-sample lines and two full     |
|      | to 13 line ends in a burst, about 50     |          | close every object and the third changes nothing.    | lines; fails on the count without    |
|      | cycles earlier than uniform spacing, and |          |                                                      | the drop                             |
|      | the 16-entry label FIFO of object merge  |          |                                                      |                                      |
|      | overflows (a line end lost at the 21st   |          |                                                      |                                      |
|      | entry). Release 1.1 first overflows at   |          |                                                      |                                      |
|      | 70 to 80 short lines.                    |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F8   | Object merge takes 5 cycles for an empty | major    | The drop of F7 removes it: with it, no overflow was  | bist run as for F7; the review's     |
|      | line end and line ends can come every 4, |          | seen with 200 one-sample lines in the review's       | bench of 200 one-sample lines was    |
|      | so 80 one-sample lines overflow its FIFO |          | bench.                                               | not made part of the project         |
|      | on release 1.1 as well. The statement    |          |                                                      |                                      |
|      | that the FIFO never overflows at full    |          |                                                      |                                      |
|      | rate holds for full lines only.          |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| F9   | The six scorer flops join group 3 (922   | minor    | Counted on the ECO layout: 3,693 scan flops, chains  | make r12-check-layout                |
|      | to 928 flops), whose chains the          |          | of 306 to 310 flops within 304.67 to 310.83          |                                      |
|      | arithmetic was not counted for.          |          | (specification, section 11.1).                       |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

5. Review of the release 2.0 change
===================================

The plan of release 2.0 (specification, section 18) was reviewed once before
the change was made, by a reviewer who had the requirements, the plan and the
specification, interface, RTL, constraints, scripts and locked testbench of
release 1.2. Held: groups of 915 to 930 flops keep each slot's flop toggles at
24.8% to 25.2%; the scan enable is the applied enable AND ``test_mode``, so the
hold gates are transparent in functional mode, under the equivalence constants
and in the four-state reset check; the applied enable changes only at a round
boundary followed by an idle round, whatever slot ``scan_en`` changes in; SPI
reads in capture do not depend on the groups; cross-group hold in shift gains
10 to 30 ns from the stagger; the lock holds the folded testbench. The
findings are listed below.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| P1   | The floorplan sized the core at 53% of   | major    | The floorplan holds the die and core of release 1.2  | check-layout utilisation; goals      |
|      | the new netlist and rounded the die to 2 |          | (2,470 um die, core 1,690.08 by 1,689.66 um) and     | die_area_um2 of the sign-off runs    |
|      | um. Release 1.2's die is 2,470 um        |          | reports starting utilization as measured, 53.3%,     |                                      |
|      | (6,100,900 um2), and the next step,      |          | inside the 1% band of the floorplan check.           |                                      |
|      | 2,472 um, gives 6,110,784 um2, over the  |          |                                                      |                                      |
|      | outline goal of 6,110,000 um2. The       |          |                                                      |                                      |
|      | folded patches, hold gates and spares    |          |                                                      |                                      |
|      | add cells, so the die would grow a step  |          |                                                      |                                      |
|      | and the goal fail.                       |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| P2   | Spare flops created with all inputs tied | major    | Spare flops are scan flops on their cluster's group  | check-layout scan chains and         |
|      | are plain flops, or scan flops in no     |          | clock, with SE on the scan enable net, D tied low    | lengths; scan shift simulation of    |
|      | chain with SE from a tie, so the         |          | and the reset tied inactive. They are created after  | the final netlist                    |
|      | floorplan and scan check fails, and a    |          | the first global placement, before the chains are    |                                      |
|      | tied clock stops the clock trace that    |          | stitched, and are stitched into their group's chains |                                      |
|      | counts the groups.                       |          | and counted in the balance, one cluster of six in    |                                      |
|      |                                          |          | each group.                                          |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| P3   | The per-cycle target quoted 129.4 pF,    | major    | make activity counts every cycle of the scan shift   | activity-targets in make signoff;    |
|      | the whole capture round, where the       |          | dump and classes it as shift, idle, hold release,    | activity-targets-test fails it on    |
|      | busiest cycle is capture slot 0 at 125.8 |          | hold set or capture from the group clock pulses and  | release 1.2                          |
|      | pF. The hold's release and set fall in   |          | the applied enable. Shift and idle cycles, release   |                                      |
|      | slot 0 of the idle rounds, which the     |          | and set included, are judged against the capture     |                                      |
|      | activity count did not mark, so they     |          | cycle of the same simulation. The release 1.2 figure |                                      |
|      | were never measured.                     |          | is 125.77 pF.                                        |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| P4   | Shift timing holds only the              | major    | Paths from applied_q through u_hold_cell, the NAND   | slack of every mode in the sign-off  |
|      | synchronizer's first stage constant, so  |          | that drives every hold gate, get a multicycle of one | runs; the assertion in every         |
|      | the applied-enable register is a live    |          | round (setup 4, hold 3, counted from the launching   | simulation of the RTL; hold-assert-  |
|      | startpoint, and a gated cone is timed    |          | clk edge) in the shift, capture and flow             | test                                 |
|      | from clk to a test clock in one slot     |          | constraints. The clock root's assertion              |                                      |
|      | with 1.2 ns of uncertainty. The pair     |          | applied_at_idle_round checks that the applied enable |                                      |
|      | product into the class MACs cannot pay   |          | changes only at a round boundary and that the round  |                                      |
|      | for the enable tree, an inverter and the |          | is idle.                                             |                                      |
|      | AND gate there.                          |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| P5   | The per-slot sign-off windows started on | minor    | Each window opens 2.5 ns before its slot's edge and  | make slot-power on release 1.2 (run  |
|      | their slot's clk edge. Toggles of a      |          | closes 7.5 ns after it (configuration variants slot0 | record 21) and on the tree           |
|      | zero-delay run fall exactly on the       |          | to slot3).                                           |                                      |
|      | edges, so a slot's launch could be       |          |                                                      |                                      |
|      | counted in both neighbouring windows, in |          |                                                      |                                      |
|      | neither, or in the wrong one.            |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+

6. Review of the release 2.1 change
===================================

The plan of release 2.1 (specification, section 19) was reviewed once before
the change was made, by a reviewer who had the requirements, the plan and the
released design of release 2.0: its specification, interface, RTL, spare-cell
script, ECO script, fill script, constraints and sign-off configurations.
Held: the new ID drops bits 0 and 1 and sets bit 2; the decoder's error term
is symmetric in a and b, so the swap changes only the second position bit, a
write of ENC_REVERSE while a and b differ gives exactly one ENC_ERROR and no
step, and one while they are equal gives nothing; the timeline clear's
``init_busy_q`` resets to 1, is held at 1 through PIPE_RESET and BIST and
falls once per clear, so an INIT_DONE flop that resets to 0 is set once per
clear and never by reset; a spare flop resets to 0, which matches all four
new reset values; the clocks, chains, chain balance, crossings and clock tree
stay as they are once a spare flop's reset pin is joined; the frozen check's
layer list compares the listed layers. The findings are listed below.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                              | Covered by                           |
+======+==========================================+==========+======================================================+======================================+
| G1   | The plan mapped the fan-in cones of a    | major    | The change is a minimal edit of the 2.0 netlist: new | spare count per cluster and kind     |
|      | fresh synthesis of the patched RTL onto  |          | terms join the existing cones where the read value   | (section 13.4, run record 25); the   |
|      | the spares. The read bits and the        |          | is still free of the read strobe, and the existing   | frozen and equiv checks of the       |
|      | interrupt are selected by a 7-bit        |          | write strobes and address decode nets are reused. It | sign-off runs; make r21-equiv        |
|      | address from 12 to 16 sources, so whole  |          | takes 4 flops and 18 gates of the registers cluster. |                                      |
|      | cones need over 100 cells against 27     |          | The fresh synthesis is the reference for equivalence |                                      |
|      | logic cells in a cluster.                |          | only.                                                |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| G2   | The ECO routing step destroys the whole  | major    | The change is routed in a scratch session from the   | make eco-route with its net by net   |
|      | wire of every touched net, and the       |          | patched DEF, with every other net held as special    | comparison and its -test; the frozen |
|      | router then moves neighbours and clock   |          | wiring, only the new branches routed on Metal1 to    | check of the sign-off runs; make     |
|      | trunks. A shape of ``init_busy`` on      |          | Metal3, the branches of departed pins cut back, and  | r21-gds-compare (run records 26, 28  |
|      | Metal4, or a neighbour moved on Metal5,  |          | the new wire spliced in. The fill of Metal1 to       | and 30)                              |
|      | fails the frozen layers, and a moved     |          | Metal3 alone is drawn again; every other layer's     |                                      |
|      | clock trunk changes the Metal4 fill.     |          | fill comes from the release 2.0 GDS.                 |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| G3   | The latency and four-state benches       | minor    | Every bench that reads the ID or a changed register  | make r21-latency, r21-xcheck and     |
|      | require the ID of release 2.0, so the    |          | is patched with the change, and every own check of   | r21-scan-shift in make signoff, each |
|      | four-state check of the 2.1 netlist      |          | make signoff runs on the patched copy or the 2.1     | with its -test                       |
|      | fails, and the latency check on the      |          | layout.                                              |                                      |
|      | locked RTL checks 2.0, not 2.1.          |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
| G4   | The decomposed proof of 2.0 against 1.2  | minor    | Each release's clock root is proved on its own from  | make equiv-1.2 and equiv-1.2-test    |
|      | held the clock root's outputs only from  |          | any power-up; a bounded proof shows the units that   | (run record 24)                      |
|      | the first cycle after the core reset, so |          | changed gates reach the same state by the second     |                                      |
|      | no part held the power-up state in which |          | edge, inside the minimum reset, and an induction     |                                      |
|      | gate 0's latch is closed and gate 2's    |          | that they are in reset or idle while ``rst_n`` is    |                                      |
|      | open. On a first edge that gate 0        |          | low.                                                 |                                      |
|      | blocks, 1.2 writes ``u_timeline`` and    |          |                                                      |                                      |
|      | 2.0 does not.                            |          |                                                      |                                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------------+
