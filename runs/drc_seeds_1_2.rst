DRC on further windows of the 1.2 layouts
=========================================

The sign-off runs the kit's DRC deck on a sample of 10 um windows of each die,
drawn by its seed: 42 of the lane's 209 windows, 37 of the reorder's 184 and
245 of the top's 1,225. On the layouts of release 1.2 (the lane after the
write-word ECO, the reorder of release 1.0 and the top with the new lane's
GDS merged) we ran ``signoff run signoff/<level>.toml --only drc --seed N``
with seeds 1, 2 and 3, each with its own ``--out``, beside other work on 3 or
4 cores, on a build of this session. Its DEF files are byte for byte those
that the release run built from commit c749d6f, and each GDS was merged from
its DEF.

The reports give the number of windows and markers, not the windows
themselves. ``scripts/drc_windows.py`` names the window of each clip that the
deck read, from the clip's own shapes, and fails if two clips of one run fall
into one window.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 16 18

   * - level
     - run
     - verdict
     - windows
     - judged markers
     - markers of rules that stock blocks break
   * - wrw_lane
     - seed 1
     - pass
     - 42 of 209
     - 0
     - 27,786
   * - wrw_lane
     - seed 2
     - pass
     - 42 of 209
     - 0
     - 29,126
   * - wrw_lane
     - seed 3
     - pass
     - 42 of 209
     - 0
     - 28,557
   * - wrw_reorder
     - seed 1
     - pass
     - 37 of 184
     - 0
     - 20,592
   * - wrw_reorder
     - seed 2
     - pass
     - 37 of 184
     - 0
     - 19,917
   * - wrw_reorder
     - seed 3
     - pass
     - 37 of 184
     - 0
     - 21,699
   * - wrw_top
     - seed 1
     - pass
     - 245 of 1,225
     - 0
     - 281,410
   * - wrw_top
     - seed 2
     - pass
     - 245 of 1,225
     - 0
     - 277,383
   * - wrw_top
     - seed 3
     - pass
     - 245 of 1,225
     - 0
     - 278,019

The release run's own draw (its default seed) checked 42 lane windows, 37
reorder windows and 245 top windows, with 0 judged markers and 29,193,
20,258 and 280,857 markers of the stock rules. Together the four runs of
each level checked these windows, as the script names them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - windows of the four runs
     - windows of the die
   * - wrw_lane
     - 113
     - 209
   * - wrw_reorder
     - 98
     - 184
   * - wrw_top
     - 542
     - 1,225

No marker of a judged rule was found, so nothing needed a fix. The runs took
599 to 650 s each for the lane, 388 to 410 s for the reorder and 2,363 to
2,379 s for the top, on 3 and 4 cores. The draw favours windows with more
signal wire, so the windows over the memories and the partitions' inner
areas come up less often, and the union grows more slowly than the number of
runs.
