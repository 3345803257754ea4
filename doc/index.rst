Sublette-ESE
============

Sublette-ESE is the concurrent output-edge search engine of a 256-pin
tester timing ASIC. It runs at 1.0 GHz in ASAP7 and is built as eight
hardened tiles of 32 pins and a top level with the AHB-Lite slave, the
sequencer and six SRAMs.

=====================  ==================================================================
document               contents
=====================  ==================================================================
*Specification*        the design, its floorplan and clocking, and the derivation of its
                       main sizes and margins
*Interface*            ports, registers, slot rules, pipeline timing, resets and test
                       modes, as seen from outside
*Integration notes*    pins, clocks and latency, port budgets, resets, the pattern
                       sequencer's and the tester's duties, bumps and power, the hand-off
                       views, and the open items
*Design review*        the faults found in review, their fixes and the runs that cover
                       them
*Releases*             what releases 1.0 and 1.1 hold, the runs that give their figures,
                       what is closed and open, and how to rebuild them
=====================  ==================================================================
