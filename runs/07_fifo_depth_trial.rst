Event FIFO depth from trial synthesis
=====================================

The first full synthesis of the chip, with ``EVENT_FIFO_DEPTH`` at its planned 4, gave 33,925 cells
(7,747 registers), 9% over the planned 31,000. The FIFOs are the only part that the depth changes,
and at depth 4 they hold 1,408 of the flops. The depth was then tried at 2, the smallest accepted
value, with the same RTL, synthesis script and slow-corner libraries, on a copy of ``rtl/`` with the
parameter changed. The synthesis log lines of both trials are kept with the tools' log excerpts in
``tools/``.

Depth 2 comes nearest the plan, so the chip is built with ``EVENT_FIFO_DEPTH = 2``. Throughput does
not depend on the depth, because the arbiter serves every channel once in 8 cycles and a channel
takes one pulse in 8 cycles. A return on all 8 channels in one cycle puts one event in each FIFO,
which depth 2 holds. The remaining 1,500 cells over the plan come from the lines (595 cells each
instead of 650 planned, but 16 of them) and the correction pipeline (6,247 against 6,500) being
close to plan while the front ends (685 each against 200) are not: each front end holds three
16-bit stamps, the coarse subtraction and three 16-bit counters. Neither padding nor cutting the
function was done.

======================  =========  =========
Figure                  Depth 4    Depth 2
======================  =========  =========
Cells                   33,925     32,484
Registers               7,747      7,123
Cell area (um2)         2,398,017  2,359,107
======================  =========  =========

The cell area includes the 11 SRAMs and the 64 pads. The counts were taken before the window-reject
counters were carried in the histogram frame; synthesis had removed them as unread, so the chip
as built has about 400 cells more.
