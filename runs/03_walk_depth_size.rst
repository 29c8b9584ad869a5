Run 3: cell count against the walk-table depth
==============================================

The specification plans about 50,000 standard-cell instances, and the walk-table depth moves size
most. Synthesis at SS (LVT and RVT, registers kept as written) was run at three depths on the RTL of
commit bb610b8, and the depth of 64 was taken through placement:

==========  ===========  =========  ===============================
WALK_DEPTH  Synthesized  Registers  Placed standard cells (no taps)
==========  ===========  =========  ===============================
48          45,015       13,100     (not placed)
56          48,030       14,308     (not placed)
64          51,294       15,518     55,966
==========  ===========  =========  ===============================

Each entry costs about 390 synthesized cells. Placement added 9.1% at 64 (repair buffers and tie
cells), so a placed count nearest 50,000 comes at a depth of about 50 (about 49,900 placed), with 48
giving about 49,100 and 52 about 50,800. The depth is the design's parameter and stays at 64 until
it is set.

Only the depth of 64 was placed. The counts at 48 and 56 are from synthesis alone, and the placed
figures for them are scaled from the ratio at 64.

The depth was then set to 50 (commit 02406a9). The RTL had lost some registers since commit bb610b8, so
the first placement at 50 (continuous integration on a clean checkout of commit 02406a9) held 48,310
standard cells with no tap cells, about 3% under the plan's figure. By the same slope a depth of 54 would
come nearer, but the depth stays at the value chosen from the first syntheses, and the count is stated as
it is.
