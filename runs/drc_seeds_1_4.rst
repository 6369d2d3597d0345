DRC on further windows of the 1.4 layouts
=========================================

The sign-off runs the kit's DRC deck on a sample of 10 um windows of each die,
drawn by its seed. On the layouts of release 1.4, ``signoff run
signoff/<level>.toml --only drc --seed N`` ran with seeds 1, 2 and 3 on the
lane and the reorder, each with its own ``--out``, on 2 cores beside other
work. The DEF files that these runs read are byte for byte those that the
release run built from commit ``87a90ed`` (their MD5 sums compared), and each
GDS was merged from its DEF. ``scripts/drc_windows.py`` names the window of
each clip that the deck read and counts the windows of all four runs.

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
     - 40 of 198
     - 0
     - 30,751
   * - wrw_lane
     - seed 1
     - pass
     - 40 of 198
     - 0
     - 32,802
   * - wrw_lane
     - seed 2
     - pass
     - 40 of 198
     - 0
     - 31,790
   * - wrw_lane
     - seed 3
     - pass
     - 40 of 198
     - 0
     - 29,616
   * - wrw_reorder
     - release run
     - pass
     - 36 of 176
     - 0
     - 21,077
   * - wrw_reorder
     - seed 1
     - pass
     - 36 of 176
     - 0
     - 20,869
   * - wrw_reorder
     - seed 2
     - pass
     - 36 of 176
     - 0
     - 21,458
   * - wrw_reorder
     - seed 3
     - pass
     - 36 of 176
     - 0
     - 23,164

Together the four runs of each partition checked 105 of the lane's 198
windows and 92 of the reorder's 176. The seed runs took 1,641 to 1,675 s each
for the lane and 1,018 to 1,800 s for the reorder, at low priority beside the
release run and other checks.

The top's three seed runs were started at the lowest priority beside the
release run and stopped after about an hour with 66 to 68 of their 231
windows read, so that the release run could finish; they gave no verdict and
are not counted. The top's DRC rests on the release run's draw alone
(*Release 1.4*), and its further seeds are open.
