DRC on further windows of the 1.5 layouts
=========================================

The sign-off runs the kit's DRC deck on a sample of 10 um windows of each die,
drawn by its seed. Release 1.5 lays out only the top again, and the
partitions' layouts are release 1.4's byte for byte, so their release run and
three seed runs of release 1.4 stand (*DRC on further windows of the 1.4
layouts*). On the top of release 1.5, ``signoff run signoff/wrw_top.toml
--only drc --seed N`` ran with seeds 1, 2 and 3, each with its own ``--out``,
on 3 cores beside other work. The DEF that these runs read is byte for byte
the one that the release run built from commit 64bc80d (MD5 sums compared).
``scripts/drc_windows.py`` names the window of each clip that the deck read
and counts the windows of all four runs.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 16 18

   * - level
     - run
     - verdict
     - windows
     - judged markers
     - markers of rules that stock blocks break
   * - wrw_top
     - release run
     - pass
     - 231 of 1,152
     - 0
     - 279,677
   * - wrw_top
     - seed 1
     - pass
     - 231 of 1,152
     - 0
     - 276,425
   * - wrw_top
     - seed 2
     - pass
     - 231 of 1,152
     - 0
     - 273,842
   * - wrw_top
     - seed 3
     - pass
     - 231 of 1,152
     - 0
     - 271,333

Together the four runs checked 515 of the top's 1,152 windows. The seed runs
took 2,909 to 2,948 s each. Rule V0.M1.AUX.3, which release 1.4's top broke
once, has no marker in any of them.
