Receive rate in the sustained-load run
======================================

The first full run of the top-level bench through ``signoff run --only design,bench`` failed the sustained full-duplex run::

    fail run/test=workload: BENCH FAIL test workload, case full duplex at full rate, cycle 12334 (12334.500 ns):
    receive carried 32 frames in the window of 60 transmit frames

Receive took about 156 cycles a frame even alone. A ciphertext beat was taken only once its keystream block had come back from the ring, keystream was requested block by block, and the next header waited for the previous frame's 32-cycle delivery. Whenever receive stood idle, transmit took the ring, so the two directions drifted apart.

The deframer was changed to request all 17 keystream blocks of a frame as soon as its header passes, to let keystream and ciphertext reach a buffer word in either order, and to decrypt the next frame into the buffer while the previous one is delivered, word by word.

============================== ================ ================
Figure                         Before           After
============================== ================ ================
receive alone, unit bench      156 cycles/frame 86 cycles/frame
workload window (TX, RX)       60, 32 frames    40, 51 frames
keystream, both directions     not reached      27,453 Mb/s
worst uncontended verdict      8 cycles         8 cycles
============================== ================ ================

The deframer grew by about 3,500 cells for the merge on the 2,048 buffer bits. A second reading of the change found one more fault, fixed later: any zero-credit moment sent the next frame to verify-only, which turned ordinary credit latency into discards. The deframer now waits 256 cycles of credit stall first (``doc/design_review.rst``, V3).
