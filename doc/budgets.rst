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

The figures below come from the release run R18 (slice B15, ingress I8, top T22, commit 375036e),
setup at SS and hold at FF, in ps. ``scripts/budget_slack.tcl`` writes them, one corner a session
with the same inputs as flat timing, and prints this table once both corners have run.

.. generated by scripts/budget_slack.tcl from R18 (slice B15, ingress I8, top T22; commit 375036e)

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
     - 126.1
     - 65.1
     - 126.1
     - 65.1
     - 9185.1
     - 65.1
   * - slice fwdo_* out
     - 126.1
     - 86.3
     - 126.1
     - 86.3
     - 9185.1
     - 86.3
   * - slice grant_* in
     - 34.0
     - 16.0
     - 34.0
     - 16.0
     - 5563.0
     - 16.0
   * - slice block_* out
     - 21.1
     - 61.9
     - 21.1
     - 61.9
     - 5500.1
     - 61.9
   * - slice core_rst_n in
     - 153.3
     - 98.1
     - 153.3
     - 98.1
     - 9212.3
     - 98.1
   * - slice cfg_in_* in
     - 206.8
     - 64.6
     - 206.8
     - 64.6
     - 9265.8
     - 64.6
   * - slice cfg_clear in
     - 319.6
     - 69.3
     - 319.6
     - 69.3
     - 9378.6
     - 69.3
   * - slice bist_mode in
     - no path
     - no path
     - no path
     - no path
     - 8365.6
     - 72.4
   * - slice bist_start in
     - no path
     - no path
     - 272.1
     - 65.5
     - 9331.1
     - 65.5
   * - slice cfg_out_* out
     - 181.7
     - 79.3
     - 181.7
     - 79.3
     - 9240.7
     - 79.3
   * - slice fwd_credit out
     - 139.5
     - 101.1
     - 139.5
     - 101.1
     - 9198.5
     - 101.1
   * - slice rel_* out
     - 112.2
     - 79.0
     - 112.2
     - 79.0
     - 9171.2
     - 79.0
   * - slice bist_done, bist_fail, bist_idle out
     - 160.5
     - 81.5
     - 160.5
     - 81.5
     - 9219.5
     - 81.5
   * - slice scan_in* in
     - no path
     - no path
     - no path
     - no path
     - 4261.8
     - 39.6
   * - slice scan_out* out
     - no path
     - no path
     - no path
     - no path
     - 4481.4
     - 180.3
   * - slice slice_id in
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ingress cell_* in
     - 3.1
     - 1.1
     - 3.1
     - 1.1
     - 5462.1
     - 1.1
   * - ingress fwd_west_*, fwd_east_* out
     - 187.9
     - 65.1
     - 187.9
     - 65.1
     - 9246.9
     - 65.1
   * - ingress core_rst_n in
     - 115.4
     - 157.3
     - 115.4
     - 157.3
     - 9174.4
     - 157.3
   * - ingress fwd_credit in
     - 367.0
     - 69.5
     - 367.0
     - 69.5
     - 9426.0
     - 69.5
   * - ingress cfg_in_* in
     - 393.3
     - 65.7
     - 393.3
     - 65.7
     - 9452.3
     - 65.7
   * - ingress cfg_clear in
     - 495.0
     - 64.0
     - 495.0
     - 64.0
     - 9554.0
     - 64.0
   * - ingress bist_mode in
     - no path
     - no path
     - no path
     - no path
     - 8421.0
     - 67.1
   * - ingress bist_start in
     - 493.2
     - 63.2
     - 493.2
     - 63.2
     - 9552.2
     - 63.2
   * - ingress cfg_out_* out
     - 407.7
     - 64.8
     - 407.7
     - 64.8
     - 9466.7
     - 64.8
   * - ingress rel_* out
     - 351.1
     - 60.2
     - 351.1
     - 60.2
     - 9410.1
     - 60.2
   * - ingress bist_done, bist_fail, bist_idle out
     - 278.6
     - 82.0
     - 278.6
     - 82.0
     - 9337.6
     - 82.0
   * - ingress scan_in* in
     - no path
     - no path
     - no path
     - no path
     - 4956.0
     - 215.1
   * - ingress scan_out* out
     - no path
     - no path
     - no path
     - no path
     - 4978.3
     - 201.7

The cell bus into the ingress holds the thinnest margins, +3.1 ps of setup and +1.1 ps of hold, on the
top's 400 ps and the ingress's 440 ps. The blocks out of the slices (+21.1 ps of setup) and the grants
into them (+34.0 ps of setup, +16.0 ps of hold) come next. Every other group keeps more than 60 ps at speed.
