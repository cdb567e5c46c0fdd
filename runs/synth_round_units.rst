Round units and the cell count
==============================

The plan sets NUM_ROUND_UNITS from the first synthesis, at 3 or 4, whichever comes nearest 50,000 cells. The RTL of one moment was synthesized twice, with the default and with NUM_ROUND_UNITS=4 given to the elaborator, as a measurement only (BUILD_DIR=build/lse_slice_n4, no layout):

=========================== ========== ================
Unit                        N = 3      N = 4
=========================== ========== ================
round units (each)          4,428      4,569 to 4,583
round units (all)           13,284     18,290
keystream ring              4,861      5,375
hash                        11,800     11,798
deframer                    10,862     10,832
framer                      8,282      8,083
sequence                    7,704      7,724
replay                      32,795     32,636
registers                   4,018      4,020
resets and top              101        101
total                       93,707     98,859
=========================== ========== ================

A fourth unit costs about 5,150 cells. At either setting the block is far above 50,000, so N = 3 stays, being the nearer. The excess lies outside the ring: the replay unit alone came to 32,800 cells against 8,000 planned, and the hash unit to 11,800 against 9,000. Later RTL brought the replay unit down to 20,800 and the total to 86,040 (runs/synth_cells.txt).

The two runs were a few minutes apart while the RTL was being edited, so units other than the ring differ by a few hundred cells between them for that reason alone.
