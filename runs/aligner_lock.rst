Aligner, false lock on payload with SYNC blocks
===============================================

The unit bench ``lane_rx_aligner_payload_sync`` (payload with a SYNC ordered set in every
fourth block, ten passes) was a listed miss on b62083c: at Gen 2 the aligner could take
block lock one byte off the true block boundary.

Cause
-----

Block lock needed a valid header, the SYNC tag, and 6 of the 8 bytes of the last entry
equal to 0xE1. SYNC is one byte repeated, so a candidate offset one or two bytes early
still holds 6 or 7 code bytes, and 0x1E (the inverted code) is 0xE1 turned by half a
byte, so half-byte offsets pass as an inverted SYNC. The candidate's header then falls in
the payload of the block before, which is valid half the time, and the tag matches a
quarter of the time. Training never shows it, because the block before every SYNC is an
ordered set, but payload that carries SYNC blocks does.

Fix
---

A SYNC now also needs both data bytes next to the header equal to the code, and at Gen 3
the SYNC tag on both entries (6f1a9bb, 323d56f). At an early offset of up to two bytes
the block's real header falls into one of those two bytes, and a valid header never reads
as the code there. A late offset puts two bits of the code into the candidate header,
which read as an invalid ``11`` or ``00``. The specification states the rule and its
cost, and the reference model has the rule and a bit-serial header search
(``tests/model/test_aligner.py``).

=====================================  ==================  ==================
Check                                  Old rule            New rule
=====================================  ==================  ==================
``lane_rx_aligner_payload_sync``       fails (listed)      passes
Shifted candidates accepted, model,    393 / 383           0 / 0
Gen 3 normal / inverted, of 48,000
Shifted candidates accepted, model,    1,050 / 998         0 / 0
Gen 2 normal / inverted, of 48,000
Model aligner, payload with SYNC,      locks 4 bits early  locks at the true
Gen 2                                                      offset
=====================================  ==================  ==================

The old rule was run once in a scratch copy of the model to show that the test fails on
it; that copy was not kept.

What it costs
-------------

A bit error in either byte next to the header now loses that SYNC, and lock waits for the
next one. The top bench's channel run had put two bad bytes into every SYNC of each lane,
bytes 1 and 6 on lane 0 and bytes 0 and 3 on lane 1, so those lanes never locked. Those
damage pairs were moved off bytes 0 and 1 (77e288d), and each lane still carries two bad
bytes in every SYNC.

An early offset of two and a half bytes or more can still lock when the block before the
SYNC carries 16 bits of the code's pattern where the candidate's first two data bytes
fall. Random payload does that once in 65,536 blocks, and the model's shifted-candidate
test covers offsets up to 24 bits with seeded random payload only.
