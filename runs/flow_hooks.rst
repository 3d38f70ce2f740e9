Layout scripts in OpenROAD's commands (hooks-1)
===============================================

The layout scripts had called five of the layout tool's own commands and options, which the
installed OpenROAD (26Q2) does not have, so the flow could not move to another tool that takes
OpenROAD's Tcl. Each call now goes through a proc in the tool hooks, named for what it does, and
``tools/README.rst`` lists which hook holds which command.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Call in the scripts
     - Hook
     - Scripts
   * - ``extract_parasitics -for_timing``
     - ``extract_routed_parasitics``
     - route, eco, final, views_mode
   * - ``detailed_route -check_only``
     - ``check_routed_wiring``
     - final
   * - ``clock_tree_synthesis -max_skew``
     - ``build_clock_trees``
     - cts
   * - ``repair_timing -few_cells``
     - ``repair_setup_few_cells``
     - common (``repair_setup``)
   * - ``repair_routed_timing``
     - ``repair_routed_design``
     - eco

The search covered every script in ``flow/`` and ``scripts/``. Each command that the Tcl
scripts call was looked up in OpenROAD's command list, and each option against OpenROAD's
``help`` for the command, or, for the timer's commands that ``help`` does not document
(``worst_slack``, ``total_negative_slack``), against the keys that OpenROAD's own Tcl procedure
parses. Besides the five above, it found ``-corner`` on ``report_checks``,
``find_timing_paths``, ``worst_slack`` and ``total_negative_slack``. OpenROAD 26Q2 names a
scene there (``-scenes`` on the first two, ``-scene`` on the others, with ``-corner`` kept only
as an undocumented older form), so the scripts now use those names. They feed reports only. The
Python scripts in ``scripts/`` and ``flow/`` call no layout command.

Rebuild
-------

Both configurations were rebuilt from synthesis at commit 75ab880 (``make CONFIG=kernite_rqt
final`` and ``make CONFIG=kernite_rqt_8k final``, side by side, four threads each), because
the hooks file and the changed scripts are inputs of every stage. Both finished DEFs are
byte for byte those that signoff-5 judged:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Configuration
     - DEF SHA-256
     - Setup at SS (flow)
     - Hold at FF (flow)
   * - ``kernite_rqt``
     - ef383c3f19c1... (signoff-5: ef383c3f19c1)
     - +37.8 ps
     - +9.4 ps
   * - ``kernite_rqt_8k``
     - 019b02468efe... (signoff-5: 019b02468efe)
     - +58.3 ps
     - +12.7 ps

The slack figures are the flow's own final report, on its extraction, and equal those of the
layouts that were signed off. The hand-off views and the sign-off of both bases are repeated
by the next whole sign-off run.
