restructure_2: the release pick, cycle for cycle
================================================

After the RTL freeze, the worst setup endpoints stayed in one family: the
release scheduler's pick registers (``pick_record_q`` and the rest) and the
top-level ``descriptor_read_record``. Sign-off measured -174 ps there
(``bank_block[3]`` to ``descriptor_read_record[4]``, signoff_1), and the
calibrated placement of the first closure run -84 ps (``eg_ready_q`` to
``descriptor_read_record[6]``, 27 cells). That is the failing report behind this
change to the frozen RTL.

The late signals all reach the pick through ``start``: the registered
``eg_ready`` through the egress accept, the bank blocks through
``pick_blocked``, the log hold and the two queue-full flags. ``start`` fed
``pop``, ``pop`` fed the candidates of the round-robin arbiter, and the
arbiter's one-hot pick drove an eight-deep priority mux of each stream's head
record. So every late signal passed the whole arbiter and the record mux.

The arbiter and the record select are now built twice, for the candidates as
they stand and for the candidates without the stream that is starting (both
from registers), and ``start`` selects between the two finished results for
the pick registers. The arbiter is written as a mask above the priority
stream and a lowest-set-bit search, because with the old variable-index loop
the synthesis folded ``start`` back into it.

Slack at the slow corner of the synthesized netlist without wires (the SS
LVT and SRAM Liberty, the functional SDC), before and after:

=========================================  ==================  ==================
Path                                       Before              After
=========================================  ==================  ==================
``eg_ready_q`` to the pick registers       188.7 ps, 23 cells  522.4 ps, 11 cells
``bank_block`` to the same                 164.3 ps, 24 cells  514.4 ps, 12 cells
worst to ``pick_record_q``                 160.9 ps, 24 cells  364.0 ps, 15 cells
worst to ``descriptor_read_record``        156.6 ps, 23 cells  340.8 ps, 17 cells
worst of the 60 pick registers             156.6 ps            207.3 ps
whole design                               38.7 ps             85.7 ps
cells                                      48,845              49,397
=========================================  ==================  ==================

Flops are unchanged at 7,831. The descriptor SRAM to ``pick_credit_q`` path
lost 10.5 ps (231.4 to 220.9 ps). ABC maps the flat design in one run, so
unrelated endpoints move both ways. The release loop (next-pointer SRAM to a
bank address) does not pass the changed logic.

Checks on the changed RTL: ``make compare-original`` passes all 12 runs
against bf88c46, ``make bench`` passes, and a Yosys equivalence check of the
old module against the new one proved all 5,085 points (with a pass-through
model of the clock gate). The placed and routed effect is in the closure
record.
