DRC on further windows of the 1.3 layouts
=========================================

The sign-off runs the kit's DRC deck on a sample of 10 um windows of each die,
drawn by its seed: 42 of the lane's 209 windows, 37 of the reorder's 184 and
245 of the top's 1,225. On the layouts of release 1.3, ``signoff run
signoff/<level>.toml --only drc --seed N`` ran with seeds 1, 2 and 3, each
with its own ``--out``, on 2 or 3 cores beside other work. The DEF files that
these runs read (their reports keep the digests) are byte for byte those that
the release run built from commit ``d362af6``, and each GDS was merged from
its DEF.

``scripts/drc_windows.py`` names the window of each clip that the deck read,
from the clip's own shapes, and fails if two clips of one run fall into one
window.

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
     - release run
     - pass
     - 42 of 209
     - 0
     - 31,003
   * - wrw_lane
     - seed 1
     - pass
     - 42 of 209
     - 0
     - 30,201
   * - wrw_lane
     - seed 2
     - pass
     - 42 of 209
     - 0
     - 29,915
   * - wrw_lane
     - seed 3
     - pass
     - 42 of 209
     - 0
     - 30,046
   * - wrw_reorder
     - release run
     - pass
     - 37 of 184
     - 0
     - 22,024
   * - wrw_reorder
     - seed 1
     - pass
     - 37 of 184
     - 0
     - 21,731
   * - wrw_reorder
     - seed 2
     - pass
     - 37 of 184
     - 0
     - 21,075
   * - wrw_reorder
     - seed 3
     - pass
     - 37 of 184
     - 0
     - 22,853
   * - wrw_top
     - release run
     - pass
     - 245 of 1,225
     - 0
     - 281,987
   * - wrw_top
     - seed 1
     - pass
     - 245 of 1,225
     - 0
     - 287,427
   * - wrw_top
     - seed 2
     - pass
     - 245 of 1,225
     - 0
     - 280,706
   * - wrw_top
     - seed 3
     - pass
     - 245 of 1,225
     - 0
     - 279,857

Together the four runs of each level checked these windows, as the script
names them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - windows of the four runs
     - windows of the die
   * - wrw_lane
     - 107
     - 209
   * - wrw_reorder
     - 93
     - 184
   * - wrw_top
     - 539
     - 1,225

No marker of a judged rule was found, so nothing needed a fix. The further
runs took 891 to 950 s each for the lane, 358 to 499 s for the reorder and
2,856 to 3,106 s for the top.
