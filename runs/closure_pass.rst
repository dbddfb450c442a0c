Closure pass
============

This record covers the RTL changes after the second full pass (the
hand-over between pieces, the group cap and the paths that they lengthened),
the flows that took them to a routed layout on the frozen outline, and the
whole sign-off run on that layout. Every flow ran with laypnr pinned at 4
threads, and slack is at SS in functional mode unless a row says otherwise.

Hand-over at placement
----------------------

The hand-over RTL placed at -59.6 ps where main placed at +6.2 ps. Before
placement repair its worst endpoints were on the write side, reached from
the core reset synchronizer across the die (-405 ps to ``w_offer``, -232 ps
to the write master's counters), and after repair three paths were left::

   g_ctx[0].u_ctx.burst_shift[2] -> burst_line[2]          -59.6 ps  (14 levels)
   u_rd_return.g_bank[3].row_hot[1] -> bank upd_read[0]    -39.5 ps  (~100 loads)
   u_wbuf.g_port[1].choice_bank_q[1] -> choice_row_q[7]     -32.4 ps

The source walker now works out the line step past a row's end when the
row loads (+59.2 ps at that endpoint). The ROB paths were shortened without
a change of cycle: the decoded row is held four times, the write buffer's
entry checks take their own copies, each bank has its own write register,
and the free count and room form one sum per count change. A lockstep
scratch bench of the old and new ROB on the 20 unit cases showed no
difference at the outputs. A registered copy of the core reset for the
write side was not made, because the specification forces the port
layers' handshakes low straight from the synchronizer.

Netlists on the frozen outline
------------------------------

The die now comes from fixed figures (355.840 x 222.464 um), and the
netlist with the hand-over, the group cap (and the retire rings sized to
it) and the ROB changes fills 59.5% of it at the start. Each run below
changed what the one before showed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place
     - Global route
     - Overflow
     - Routed
     - After eco
   * - 1
     - the RTL above
     - +11.2
     - -65.9
     - 54
     - 1 short on M6, extraction refused
     - not reached
   * - 2
     - register stage from the banks to the line buffer
     - -1.5
     - -46.7
     - 72
     - -17.1, 0 markers
     - -17.1
   * - 3
     - mask bits on a gate of their own, four lines a bank
     - -36.3 (62.0% at the start)
     - stopped
     -
     -
     -
   * - 5
     - mask gate, three lines a bank
     - -1.3
     - -62.2
     - 323
     - -4.0, 0 markers
     - +5.0, hold +9.1
   * - 6
     - covered quarters registered per RAM
     - +13.8
     - -42.8
     - 36
     - +9.2, 0 markers
     - +9.2, hold +8.7

Run 1's worst path ran from bank 0's output register in the band to the
write master's line buffer at the east edge, about 240 um with its launch
clock 82 ps late::

   u_rob.g_bank[0].u_bank.g_out[0].data_n[62] -> u_wr_master.g_entry[2].line_r[62]
   clock 373.9 ps at launch, 291.4 ps at capture, wire 490 ps, -65.9 ps

A register stage now takes the retired lines on their way. Its cost is a
cycle in the line buffer's credit loop, which took the workload's W rate
from 0.996 to 0.992. Four lines a bank brought it back to 0.995 but filled
62.0% of the outline at the start and placed at -36.3 ps, so it was not
kept. Run 2 then missed on a mask bit placed with data RAM 2's quarter,
387 ps of wire from its mask RAM, so the mask and ``failed`` bits got a
gate of their own. Run 5 missed on the AND of ``arr_valid`` and the
covered quarters, which fans out to every RAM's address and data selects,
launched 86 ps late. That AND is now a register per RAM on the free clock,
which has the same value in every cycle.

Run 6 is the layout of this record. Its synthesis gives 96,394 cells.

Design review of the changes
----------------------------

A fresh reviewer, given only the requirements and the specification,
worked the hand-over and the cap through. The five findings and the cases
without a fault are in the design review (H1 to H5). The RTL already did
what H1 and H2 ask, and the specification now says so. H3 (a stalled
context can take every ID with short bursts) and H4 (the third piece waits
for retirement) are stated limits. A probe showed that no bench run makes
a piece meet the last AW of the only piece owed (H1), so that directed run
is still to be written; the descriptor engine asserts the invariant in
every run.

Bench
-----

The whole Verilator bench passes at seeds 1 to 10 on the final RTL. Seeds
7 and 8 first failed at time 0 on the hand-over's own assertions, which
still fired on the rising edge; they now run on the falling edge, as the
other units' checks do. The simulator passes every run at its default
seed. The workload reads 0.999 on R and 0.992 on W at every seed.

Not run or not closed
---------------------

- The workload goals: R stops for 2 cycles in the window when reads move
  from two-beat to four-beat bursts, since the line allocator opens one line
  a cycle; W is bounded at 0.999 by the four piece starts in the window and
  lost a further 0.004 to the return stage.
- Global route still reads -42.8 ps and 36 overflowed places; detailed
  routing and the eco stage close both.
- The directed run for review finding H1.
- The mutant on bit 4 of the contribution count in ROB row 151 survives
  (tb/README.rst explains why no port shows it).
