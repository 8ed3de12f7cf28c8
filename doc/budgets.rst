===============================
Bhaktapur-SAR partition budgets
===============================

The slice and the ingress are hardened on their own, so each is timed against a budget at every port
group: the part of a path that lies outside the partition. Integration, a later floorplan and any reuse
of a partition alone hold each partition to these budgets. They follow from the top's budgets (the
specification's, in the top's constraints) and from the channel wires between the partitions, as the
Bhaktapur-SAR plan derives them in section "Port budgets".

Every budget is an input or output delay from the mean clock arrival at the partition's registers
(the sign-off command's ``at_mean_arrival``), with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load on
every port, in ps. The 28 ps setup uncertainty is charged at each level, so the levels are
conservative against flat timing. What a partition keeps for its own logic at speed is
941 - 28 - budget = 913 - budget ps.

Terms
=====

The derivations use the following figures.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - term
     - value
   * - C
     - 40 ps for one channel crossing with the top's port buffer: buffered wire costs about
       0.5 ps/um at SS, and a crossing of the 10 to 12 um channels with its buffer stays under 25 ps
   * - channel hop
     - one pipeline flop of the top and up to 150 um of wire, about 100 ps plus 45 ps of
       clock-to-output
   * - top budgets
     - cells in 400, credits out 450, grants in 470, blocks out 420, BIST status out 40% of the core
       period (376.4), scan pins 10% (94.1), ring ports 40% of the ring period (3,200), every port in
       shift 40% of 10 ns (4,000), all in ``constraints/bsar_top/func.sdc``, ``bist.sdc`` and
       ``shift.sdc``

Budgets
=======

Each cell gives the maximum and minimum delay (setup / hold side). Func and bist share every budget.
Where an entry says "case", the mode's ``set_case_analysis`` holds the pin at a constant, so it has
no budget in that mode. The slice's SDC lines are in ``constraints/bsar_slice/func.sdc`` and
``bist.sdc`` (the same lines) or ``shift.sdc``, and its toml entries in ``signoff/bsar_slice.toml``.
The ingress's are in ``constraints/bsar_ingress/*.sdc`` and ``signoff/bsar_ingress.toml``.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 26 42

   * - ports
     - func, bist
     - shift
     - derivation
     - where it lives
   * - ``fwd_valid``, ``fwd_head``, ``fwd_data`` in
     - 570 / 0
     - 5,000 / 0
     - the sender's data is at its pin by 530 ps (913 - 383), plus C. The slice keeps 343 ps to its
       input register
     - SDC ``set_input_delay {*}$outside -max 570 [get_ports {fwd_valid fwd_head* fwd_data*}]`` and
       ``-min 0``; toml ``[[timing.port]]`` names ``fwd_valid``, ``fwd_head*`` and ``fwd_data*``,
       ``input_ns = [0.0, 0.57]``
   * - ``fwdo_*`` out
     - 383 / 0
     - 5,000 / 0
     - the relay register must reach its pin by 530 ps, so that the far slice's input gets 570 ps
       after the 10 um channel
     - SDC ``set_output_delay {*}$outside -max 383 [get_ports fwdo_*]``; toml ``fwdo_*``,
       ``output_ns = [0.0, 0.383]``
   * - ``grant_*`` in
     - 510 / -30
     - 5,000 / -30
     - top 470 plus C. The hold side keeps 30 ps in hand for the top's clock tree (5% of some 300 ps
       at FF on both clock paths, layout run T2)
     - SDC ``set_input_delay {*}$outside -max 510 [get_ports grant_*]`` and ``set_input_delay
       {*}$outside -min -30 [get_ports grant_*]`` (also in ``shift.sdc``); toml ``grant_*``,
       ``input_ns = [0.0, 0.51]`` (see `Checks against the files`_)
   * - ``block_*`` out
     - 460 / 0
     - 5,000 / 0
     - top 420 plus C. The slice keeps 453 ps from its block register to the pin
     - SDC ``set_output_delay {*}$outside -max 460 [get_ports block_*]``; toml ``block_*``,
       ``output_ns = [0.0, 0.46]``
   * - ``core_rst_n``, ``cfg_in_*``, ``cfg_clear``, ``bist_start`` in
     - 376 / 0
     - 5,000 / 0
     - 40% of the period: the top's channel hop ends at the pin by 376 ps, and the slice keeps 537 ps
       for its reset and ``cfg_clear`` trees behind its port register
     - SDC ``set channel_inputs [get_ports {core_rst_n cfg_in_* cfg_clear bist_start}]`` with
       ``set_input_delay {*}$outside -max 376 $channel_inputs``; toml ``core_rst_n``, ``cfg_*`` and
       ``bist_start``, ``input_ns = [0.0, 0.376]``
   * - ``fwd_credit``, ``rel_*``, ``cfg_out_*``, ``bist_done``, ``bist_fail``, ``bist_idle`` out
     - 376 / 0
     - 5,000 / 0
     - 40% of the period, which leaves the top's channel hop 376 ps to its pipeline flop
     - SDC ``set channel_outputs [get_ports {fwd_credit rel_* cfg_out_* bist_done bist_fail
       bist_idle}]`` with ``set_output_delay {*}$outside -max 376 $channel_outputs``; toml
       ``fwd_credit``, ``rel_*``, ``cfg_*``, ``bist_done``, ``bist_fail`` and ``bist_idle``,
       ``output_ns = [0.0, 0.376]``
   * - ``bist_mode`` in
     - case (0 in func, 1 in bist)
     - 5,000 / 0
     - the controller holds the mode for a whole run, and in shift the collars are timed both ways
     - SDC ``set_case_analysis 0 [get_ports bist_mode]`` (``func.sdc``), ``set_case_analysis 1
       [get_ports bist_mode]`` (``bist.sdc``); no toml budget but the shift entry
   * - ``scan_in*`` in, ``scan_out*`` out
     - 500 / 0
     - 5,000 / 0
     - the top's scan pins take a token 94.1 ps at speed, which leaves the top about 406 ps for the wire
       to the farthest slice
     - SDC ``set_input_delay {*}$outside -max 500 [get_ports scan_in*]`` and ``set_output_delay
       {*}$outside -max 500 [get_ports scan_out*]``; toml ``scan_in*`` and ``scan_out*``,
       ``[0.0, 0.5]``
   * - ``scan_en``, ``test_mode`` in
     - case (0)
     - case (1)
     - held by the tester in each mode
     - SDC ``set_case_analysis 0 [get_ports scan_en]`` and ``test_mode`` (1 in ``shift.sdc``)
   * - ``slice_id`` in
     - 1,882 max, no hold
     - 20,000 max, no hold
     - tied at the top, so static: two periods
     - SDC ``set_max_delay -ignore_clock_latency -from [get_ports slice_id*] [expr {2 * $core_period}]``
       and ``set_false_path -hold -from [get_ports slice_id*]``; toml ``[[crossing]]``
       ``scheme = "static"``, ``from = ["slice_id*"]``
   * - every other port in shift
     - n/a
     - 5,000 / 0
     - 50% of 10 ns. The top's pins take 40% (4,000), which leaves the top 1,000 ps for its wires
     - SDC ``set shift_budget [expr {0.5 * $shift_period}]`` with ``set_input_delay {*}$outside -max
       $shift_budget $shift_inputs`` and ``set_output_delay {*}$outside -max $shift_budget
       [all_outputs]``; toml ``name = "*"``, ``modes = ["shift"]``, ``input_ns`` and ``output_ns =
       [0.0, 5.0]``

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 26 42

   * - ports
     - func, bist
     - shift
     - derivation
     - where it lives
   * - ``cell_*`` in
     - 440 / 0
     - 5,000 / 0
     - top 400 plus C for the north channel. The ingress keeps 473 ps to its input registers
     - SDC ``set_input_delay {*}$outside -max 440 [get_ports cell_*]``; toml ``cell_*``,
       ``input_ns = [0.0, 0.44]``
   * - ``fwd_west_*``, ``fwd_east_*`` out
     - 383 / 0
     - 5,000 / 0
     - the forward register must reach its pin by 530 ps, so that the slices' inputs get 570 ps after
       the channel
     - SDC ``set_output_delay {*}$outside -max 383 [get_ports {fwd_west_* fwd_east_*}]``; toml
       ``fwd_west_*`` and ``fwd_east_*``, ``output_ns = [0.0, 0.383]``
   * - ``core_rst_n``, ``fwd_credit*``, ``cfg_in_*``, ``cfg_clear``, ``bist_start`` in
     - 376 / 0
     - 5,000 / 0
     - 40% of the period, as for the slice
     - SDC ``set channel_inputs [get_ports {core_rst_n fwd_credit* cfg_in_* cfg_clear bist_start}]``
       with ``set_input_delay {*}$outside -max 376 $channel_inputs``; toml ``core_rst_n``,
       ``fwd_credit*``, ``cfg_*`` and ``bist_start``, ``input_ns = [0.0, 0.376]``
   * - ``rel_*``, ``cfg_out_*``, ``bist_done``, ``bist_fail``, ``bist_idle`` out
     - 376 / 0
     - 5,000 / 0
     - 40% of the period, as for the slice
     - SDC ``set channel_outputs [get_ports {rel_* cfg_out_* bist_done bist_fail bist_idle}]`` with
       ``set_output_delay {*}$outside -max 376 $channel_outputs``; toml ``rel_*``, ``cfg_*``,
       ``bist_done``, ``bist_fail`` and ``bist_idle``, ``output_ns = [0.0, 0.376]``
   * - ``bist_mode`` in
     - case (0 in func, 1 in bist)
     - 5,000 / 0
     - as for the slice
     - SDC ``set_case_analysis 0 [get_ports bist_mode]`` (``func.sdc``), 1 (``bist.sdc``)
   * - ``scan_in*`` in, ``scan_out*`` out
     - 500 / 0
     - 5,000 / 0
     - as for the slice
     - SDC ``set_input_delay {*}$outside -max 500 [get_ports scan_in*]`` and ``set_output_delay
       {*}$outside -max 500 [get_ports scan_out*]``; toml ``scan_in*`` and ``scan_out*``,
       ``[0.0, 0.5]``
   * - ``scan_en``, ``test_mode`` in
     - case (0)
     - case (1)
     - held by the tester in each mode
     - SDC ``set_case_analysis 0 [get_ports scan_en]`` and ``test_mode`` (1 in ``shift.sdc``)
   * - every port in shift
     - n/a
     - 5,000 / 0
     - 50% of 10 ns, as for the slice
     - SDC ``set shift_budget [expr {0.5 * $shift_period}]`` with ``set_input_delay {*}$outside -max
       $shift_budget [all_inputs -no_clocks]`` and ``set_output_delay {*}$outside -max $shift_budget
       [all_outputs]``; toml ``name = "*"``, ``modes = ["shift"]``, ``[0.0, 5.0]``

Checks against the files
========================

Every maximum in the tables equals the number in the partition's SDC files and in its toml entries.
Three differences remain, none of them in a partition's setup budget:

* The slice's grants carry a hold budget of -30 ps in all three SDC files, but the toml entries
  ``grant_*`` (func, bist) and ``*`` (shift) give a minimum of 0.0. The SDC value is the one that
  layout and sign-off time against. The toml would need ``input_ns = [-0.03, 0.51]`` and a shift
  entry of its own for the grants to say the same.
* The top's BIST status budget is ``[expr {0.4 * $core_period}]``, 376.4 ps, in its SDC and
  ``output_ns = [0.0, 0.376]`` in ``signoff/bsar_top.toml`` (entry ``bist_*``). The partitions use
  376 in both places.
* The top's scan budget is ``[expr {0.1 * $core_period}]``, 94.1 ps, in its SDC and 0.094 ns in the
  toml entry ``scan_*``.

Flat slack at each group
========================

Flat timing links every level's routed netlist at the top with each level's extracted parasitics,
reads the top's constraints of each mode, and takes the worst path through the pins of a group over
all instances of its partition. A path through a group includes both the partition's and the top's
share, so its slack is the margin left on the budget as built. "no path" marks a group whose pins a
mode holds constant: the collars' mode pins, the slice's ``bist_start`` in func (the slice gates it
with ``bist_mode``), the scan pins at speed (the top holds them at 0 outside test mode) and the tied
``slice_id``.

The figures below come from the layouts of the release run R25 (commit 0a7532c), which rebuilt every
level from a clean checkout with the same figures as the sign-off run R24 (commit f313dee), setup at
SS and hold at FF, in ps. ``scripts/budget_slack.tcl``
writes them, one corner a session with the same inputs as flat timing, and prints this table once
both corners have run.

.. generated by scripts/budget_slack.tcl from the layouts of the release run R25 (commit 0a7532c)

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - port group
     - func setup (SS)
     - func hold (FF)
     - bist setup (SS)
     - bist hold (FF)
     - shift setup (SS)
     - shift hold (FF)
   * - slice fwd_* in
     - 33.9
     - 60.8
     - 33.9
     - 60.8
     - 9092.9
     - 60.8
   * - slice fwdo_* out
     - 33.9
     - 88.6
     - 33.9
     - 88.6
     - 9092.9
     - 88.6
   * - slice grant_* in
     - 4.7
     - 20.2
     - 4.7
     - 20.2
     - 5533.7
     - 20.2
   * - slice block_* out
     - 93.6
     - 36.8
     - 93.6
     - 36.8
     - 5572.6
     - 36.8
   * - slice core_rst_n in
     - 128.0
     - 114.3
     - 128.0
     - 114.3
     - 9187.0
     - 114.3
   * - slice cfg_in_* in
     - 301.3
     - 77.4
     - 301.3
     - 77.4
     - 9360.3
     - 77.4
   * - slice cfg_clear in
     - 317.2
     - 70.4
     - 317.2
     - 70.4
     - 9376.2
     - 70.4
   * - slice bist_mode in
     - no path
     - no path
     - no path
     - no path
     - 8528.6
     - 79.6
   * - slice bist_start in
     - no path
     - no path
     - 260.8
     - 73.1
     - 9319.8
     - 73.1
   * - slice cfg_out_* out
     - 244.2
     - 69.1
     - 244.2
     - 69.1
     - 9303.2
     - 69.1
   * - slice fwd_credit out
     - 135.9
     - 74.8
     - 135.9
     - 74.8
     - 9194.9
     - 74.8
   * - slice rel_* out
     - 254.7
     - 59.5
     - 254.7
     - 59.5
     - 9313.7
     - 59.5
   * - slice bist_done, bist_fail, bist_idle out
     - 237.6
     - 78.7
     - 237.6
     - 78.7
     - 9296.6
     - 78.7
   * - slice scan_in* in
     - no path
     - no path
     - no path
     - no path
     - 4017.7
     - 49.7
   * - slice scan_out* out
     - no path
     - no path
     - no path
     - no path
     - 4411.3
     - 164.8
   * - slice slice_id in
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ingress cell_* in
     - 21.5
     - 16.3
     - 21.5
     - 16.3
     - 5480.5
     - 16.3
   * - ingress fwd_west_*, fwd_east_* out
     - 228.9
     - 60.8
     - 228.9
     - 60.8
     - 9287.9
     - 60.8
   * - ingress core_rst_n in
     - 180.3
     - 132.8
     - 180.3
     - 132.8
     - 9239.3
     - 132.8
   * - ingress fwd_credit in
     - 416.7
     - 88.5
     - 416.7
     - 88.5
     - 9475.7
     - 88.5
   * - ingress cfg_in_* in
     - 417.5
     - 70.5
     - 417.5
     - 70.5
     - 9476.5
     - 70.5
   * - ingress cfg_clear in
     - 490.9
     - 81.6
     - 490.9
     - 81.6
     - 9549.9
     - 81.6
   * - ingress bist_mode in
     - no path
     - no path
     - no path
     - no path
     - 8679.8
     - 75.6
   * - ingress bist_start in
     - 506.9
     - 73.7
     - 506.9
     - 73.7
     - 9565.9
     - 73.7
   * - ingress cfg_out_* out
     - 387.4
     - 64.0
     - 387.4
     - 64.0
     - 9446.4
     - 64.0
   * - ingress rel_* out
     - 475.8
     - 80.8
     - 475.8
     - 80.8
     - 9534.8
     - 80.8
   * - ingress bist_done, bist_fail, bist_idle out
     - 465.8
     - 77.0
     - 465.8
     - 77.0
     - 9524.8
     - 77.0
   * - ingress scan_in* in
     - no path
     - no path
     - no path
     - no path
     - 4918.9
     - 242.7
   * - ingress scan_out* out
     - no path
     - no path
     - no path
     - no path
     - 4932.4
     - 184.8

The grants into the slices hold the thinnest setup margin, +4.7 ps (``grant1_client`` into slice 1),
and the cell bus into the ingress the thinnest hold margin, +16.3 ps. Every group meets its budget in
every mode.
