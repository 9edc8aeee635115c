einbeck power
=============

The core of einbeck draws its power in three parts: about 46,000 standard cells, of which the clock network takes a
third at full load, the eight line-buffer banks with the vector store, and the pad ring on its own supply. A clock
gate at each unit stops the clock of every unit that has no work, and each bank column's gate runs its macro's clock
only around an access. The budgets of the specification (Power scenarios) are set against the full-load workload.

How the figures are made
------------------------

``make metrics-power`` runs ``scripts/power.py`` on a copy of the final database:

- The database's netlist runs in three windows of the testbench, simulated by Verilator under
  ``scripts/power_bench.sv``: full load (``+test=workload``), pass-through (``+test=passthrough``) and idle
  (``+test=idle``). Each window is a whole number of input lines after the configuration, with no SPI transfer in it.
- OpenSTA (``scripts/power.tcl``) reads the database, the kit's typical Liberty files, the parasitics that OpenROAD
  extracts with the platform's rules and each window's trace, and gives the power of every cell.
- ``scripts/macro_power.py`` counts the accesses of every SRAM in the same trace and prices them with the Liberty's
  energies, because the timer's own SRAM figure is far too low (next section).
- ``scripts/power_groups.py`` places every standard cell in the clock distribution: above or below the clock
  gates, and for the trees above them whether they feed gates or ungated registers.
- The script then judges the budgets on these figures, with the core power counted with the SRAM figures.

The tables further down are written by ``scripts/power_table.py`` from the summary that ``scripts/power.py`` leaves
in its work folder, with ``make metrics-power-table POWER_RUN=<run>`` after ``make metrics-power``. The same
``METRICS_BUILD`` must be given to both.

SRAM power
----------

The kit's typical Liberty puts an SRAM's access energy on its clock pin, as one ``rise_power`` for each state of
``A_MEN``, ``A_WEN`` and ``A_REN``:

.. list-table::
   :header-rows: 1

   * - state at the rising clock edge
     - 1024x64 bank (pJ)
     - 512x16 vector store (pJ)
   * - read (``A_MEN``, ``A_REN``)
     - 91.83
     - 19.57
   * - write (``A_MEN``, ``A_WEN``)
     - 110.92
     - 23.47
   * - ``A_MEN`` low, ``A_WEN`` or ``A_REN`` high
     - 0.44 to 2.11
     - 0.31 to 0.76

Each data, address and enable pin has a small energy of its own for each transition (0.23 pJ for a rising data bit
while ``A_MEN`` is high, for example), and the leakage is 0.79 uW for a bank and 0.10 uW for the vector store.

OpenSTA weights each of these state-dependent groups by the probability of its ``when`` condition, which it takes
from the average duty of each pin as if the pins were independent, and multiplies that by the toggle rate of the
clock pin. For a bank this misses by a factor of about 25, for two reasons:

- ``A_REN`` and ``A_WEN`` are high only while ``A_MEN`` is, so the chance of a read is that of ``A_REN``, not the
  product. In column 0 at full load the duties are 9.4% for ``A_MEN`` and 7.9% for ``A_REN``, and their product is
  0.74%.
- The bank's clock runs only around an access, because the column gate opens for a read, a write or a buffered
  write and for the two cycles after a read. A read or write therefore falls on 42% of the clock edges (1,197 of
  2,827 in column 0), while the timer gives every edge the 9.4% duty of ``A_MEN`` over all time.

The vector store's clock runs in 92% of the core cycles and its ``A_REN`` is high 99% of the time, so there the
timer is only 9% low. ``scripts/macro_power.py`` also works out the timer's reading from the same trace (its
timer-like column), and that model, with the pins' own energies and leakage added, gives the timer's figure of every
macro in every run to within 0.0001 mW. The cause is therefore the independence of the duties, and not missing
activity on the enables, which the trace annotates. The counted figures follow the Liberty's model directly. In
column 0, 1,017 reads and 180 writes take 113.4 nJ in the 128 us window (0.886 mW), its pins 0.017 mW and its
leakage 0.8 uW.

Two smaller gaps remain in the timer's figures. The 520 ``A_DOUT`` pins and the read-data registers' inputs behind
them get no activity, although the nets are in the trace, so their switching power is left out. From the counted
``A_DOUT`` toggles and the Liberty's 64 fF output limit, it is under 0.074 mW at full load. The timer also runs
the tree of ``spi_clk`` at the SDC's 25 MHz, although ``spi_sclk`` is still in every window, which adds about
0.05 mW to each run.

The sign-off command's power check reads the same tables in the same way, which is why its run of ``test=workload``
gave 0.23 mW for the nine SRAMs in run signoff-eco2. That run covers the whole test with its blanking lines, where
our full-load window gives 0.413 mW by the timer and 6.007 mW counted (``make metrics-power``, run signoff-eco2).

Setting for the sign-off power check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command adds ``power.macro_mw`` to the timer's figure of each instance of a macro, one figure for each
master. We set it to the counted full-load mean of the master's instances less the timer's mean in the same window
(``make metrics-power``, run signoff-eco2):

.. list-table::
   :header-rows: 1

   * - master
     - instances
     - counted, mean (range) mW
     - timer, mean mW
     - ``power.macro_mw``
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 8
     - 0.725 (0.626 to 0.909)
     - 0.028
     - 0.697
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
     - 0.208
     - 0.190
     - 0.018

The two lines go into the ``[power]`` table of ``signoff/einbeck.toml``:

.. code-block:: toml

   macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.697
   macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 0.018

The command's workload covers more blanking than our window, so with these figures its SRAM power stands a little
above the workload's own mean, which errs on the safe side for IR drop. One figure per master spreads the banks'
power evenly, while columns 0 and 4 draw 0.90 and 0.91 mW in this window and the others 0.63 to 0.68 mW.

.. BEGIN POWER TABLES
.. Generated by scripts/power_table.py from the summary of scripts/power.py. Do not edit.

The figures below come from ``python3 scripts/power.py --stage final --work build/metrics/power --threads 4 --odb
build/metrics/final.odb`` on the final database of run signoff-trim (copied
/work/main/build/flow/orfs/results/ihp-sg13g2/einbeck/eco_trim/6_final.odb at commit eb55e68 with local changes), at
the typical corner with parasitics extracted by the platform's rules. SRAM figures are counted by
scripts/macro_power.py from each macro's accesses in the same trace, with the energies of the kit's typical Liberty.
They and every total that holds them are estimates, marked (e).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - testbench run
     - window (input lines)
     - simulated us
     - core cycles
     - core_clk MHz
     - vid_clk MHz
     - vid_clk_o MHz
     - spi_clk MHz
     - pins annotated
   * - full load
     - ``+test=workload``
     - lines 24 to 27
     - 128.0
     - 12800
     - 100.00
     - 54.00
     - 54.00
     - 0.00
     - 98.94%
   * - pass-through
     - ``+test=passthrough``
     - lines 24 to 27
     - 128.0
     - 12800
     - 100.00
     - 54.00
     - 54.00
     - 0.00
     - 98.94%
   * - idle
     - ``+test=idle``
     - lines 11 to 13
     - 96.0
     - 9600
     - 100.00
     - 54.00
     - 54.00
     - 0.00
     - 98.94%

The pins left without activity in the timer are 347 ``ANTENNA_*/A``, 46 ``IO_BOND_*/pad``, and 1294
``macro_diode_*/A``, in each run.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - mW (share of full load)
     - full load
     - pass-through
     - idle
   * - sequential cells
     - 6.900
     - 1.802 (26.1%)
     - 0.661 (9.6%)
   * - combinational cells
     - 3.235
     - 0.994 (30.7%)
     - 0.184 (5.7%)
   * - clock network cells
     - 5.450
     - 2.445 (44.9%)
     - 1.130 (20.7%)
   * - standard cells
     - 15.585
     - 5.240 (33.6%)
     - 1.975 (12.7%)
   * - SRAMs (e)
     - 6.007
     - 1.209 (20.1%)
     - 0.006 (0.1%)
   * - SRAMs as the timer reads them
     - 0.412
     - 0.071 (17.3%)
     - 0.006 (1.6%)
   * - core (e)
     - 21.592
     - 6.450 (29.9%)
     - 1.982 (9.2%)
   * - pads
     - 19.072
     - 19.095 (100.1%)
     - 13.486 (70.7%)

The first three rows are the timer's own groups. The tables of activity and idle power below split the same cells by
scripts/power_groups.py instead.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - measured
     - verdict
   * - idle standard-cell power
     - at most 15% of full load
     - 12.7%
     - pass
   * - pass-through standard-cell power
     - at most 45% of full load
     - 33.6%
     - pass
   * - pass-through core power (e)
     - at most 45% of full load
     - 29.9%
     - pass
   * - pass-through, busiest bank enabled
     - under 5% of core cycles
     - 2.81%
     - pass

Activity
~~~~~~~~

Toggle rates are transitions per core cycle (10 ns) at each cell's output, averaged over the cells of the group. A
free-running clock net makes 2. For registers the rate of their clock pins is given too.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - full load
     - pass-through
     - idle
   * - core_clk tree to the clock gates
     - 3
     - 2.000
     - 2.000
     - 2.000
   * - core_clk clock gates on the tree
     - 5
     - 1.200
     - 1.200
     - 0.800
   * - core_clk tree to ungated registers
     - 24
     - 2.000
     - 2.000
     - 2.000
   * - core_clk ungated registers
     - 36
     - 0.049 (clock 2.000)
     - 0.048 (clock 2.000)
     - 0.045 (clock 2.000)
   * - core_clk second-level clock gates
     - 220
     - 0.113
     - 0.017
     - 0.000
   * - core_clk tree below the gates
     - 2393
     - 0.275
     - 0.094
     - 0.025
   * - core_clk gated registers
     - 6550
     - 0.033 (clock 0.246)
     - 0.003 (clock 0.028)
     - 0.000 (clock 0.003)
   * - vid_clk tree above the gates
     - 126
     - 1.080
     - 1.080
     - 1.080
   * - vid_clk clock gates on the tree
     - 10
     - 0.487
     - 0.307
     - 0.217
   * - vid_clk ungated registers
     - 68
     - 0.140 (clock 1.080)
     - 0.140 (clock 1.080)
     - 0.080 (clock 1.080)
   * - vid_clk second-level clock gates
     - 34
     - 0.058
     - 0.033
     - 0.000
   * - vid_clk tree below the gates
     - 390
     - 0.285
     - 0.117
     - 0.106
   * - vid_clk gated registers
     - 1115
     - 0.017 (clock 0.106)
     - 0.007 (clock 0.061)
     - 0.004 (clock 0.036)
   * - spi_clk tree above the gates
     - 11
     - 0.500
     - 0.500
     - 0.500
   * - spi_clk clock gates
     - 4
     - 0.000
     - 0.000
     - 0.000
   * - spi_clk ungated registers
     - 18
     - 0.000 (clock 0.500)
     - 0.000 (clock 0.500)
     - 0.000 (clock 0.500)
   * - spi_clk tree below the gates
     - 11
     - 0.000
     - 0.000
     - 0.000
   * - spi_clk gated registers
     - 31
     - 0.000 (clock 0.000)
     - 0.000 (clock 0.000)
     - 0.000 (clock 0.000)
   * - logic
     - 34846
     - 0.049
     - 0.012
     - 0.002

SRAM accesses
~~~~~~~~~~~~~

Each macro's accesses are counted at the rising edges of its clock pin, with the enables that the macro samples
there. Enabled cycles are those with ``A_MEN`` high, as a share of the window's core cycles.

.. list-table::
   :header-rows: 1

   * - macro
     - full load: reads / writes / enabled / mW (e)
     - pass-through: reads / writes / enabled / mW (e)
     - idle: reads / writes / enabled / mW (e)
   * - column 0 (P0)
     - 1017 / 180 / 9.35% / 0.903
     - 180 / 180 / 2.81% / 0.302
     - 0 / 0 / 0.00% / 0.001
   * - column 1 (P1)
     - 693 / 180 / 6.82% / 0.670
     - 180 / 180 / 2.81% / 0.301
     - 0 / 0 / 0.00% / 0.001
   * - column 2 (P2)
     - 677 / 180 / 6.70% / 0.659
     - 180 / 180 / 2.81% / 0.302
     - 0 / 0 / 0.00% / 0.001
   * - column 3 (P3)
     - 631 / 180 / 6.34% / 0.626
     - 180 / 180 / 2.81% / 0.301
     - 0 / 0 / 0.00% / 0.001
   * - column 4 (N0)
     - 1025 / 180 / 9.41% / 0.909
     - 0 / 0 / 0.00% / 0.001
     - 0 / 0 / 0.00% / 0.001
   * - column 5 (N1)
     - 700 / 180 / 6.88% / 0.676
     - 0 / 0 / 0.00% / 0.001
     - 0 / 0 / 0.00% / 0.001
   * - column 6 (N2)
     - 706 / 180 / 6.92% / 0.680
     - 0 / 0 / 0.00% / 0.001
     - 0 / 0 / 0.00% / 0.001
   * - column 7 (N3)
     - 701 / 180 / 6.88% / 0.676
     - 0 / 0 / 0.00% / 0.001
     - 0 / 0 / 0.00% / 0.001
   * - vector store
     - 1080 / 90 / 9.14% / 0.208
     - 0 / 0 / 0.00% / 0.000
     - 0 / 0 / 0.00% / 0.000

Idle standard-cell power
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - core_clk tree to the clock gates
     - 3
     - 0.079
     - 4.0%
   * - core_clk clock gates on the tree
     - 5
     - 0.012
     - 0.6%
   * - core_clk tree to ungated registers
     - 24
     - 0.134
     - 6.8%
   * - core_clk ungated registers
     - 36
     - 0.165
     - 8.3%
   * - core_clk tree below the gates
     - 2393
     - 0.193
     - 9.8%
   * - core_clk gated registers
     - 6550
     - 0.054
     - 2.8%
   * - vid_clk tree above the gates
     - 126
     - 0.515
     - 26.1%
   * - vid_clk clock gates on the tree
     - 10
     - 0.012
     - 0.6%
   * - vid_clk ungated registers
     - 68
     - 0.193
     - 9.8%
   * - vid_clk tree below the gates
     - 390
     - 0.102
     - 5.1%
   * - vid_clk gated registers
     - 1115
     - 0.224
     - 11.4%
   * - spi_clk tree above the gates
     - 11
     - 0.029
     - 1.5%
   * - spi_clk clock gates
     - 4
     - 0.002
     - 0.1%
   * - spi_clk ungated registers
     - 18
     - 0.020
     - 1.0%
   * - logic
     - 34846
     - 0.230
     - 11.6%
   * - leakage of all standard cells
     - 
     - 0.012
     - 0.6%

The groups add up to 1.976 mW against the 1.975 mW of standard cells in the power table.

Ungated core_clk registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - x (um)
     - y (um)
   * - ``u_core.u_clk_rst``
     - 8
     - 863 to 1139
     - 826 to 894
   * - ``u_core.u_clk_rst.u_core_por``
     - 2
     - 837 to 860
     - 868 to 868
   * - ``u_core.u_clk_rst.u_core_reset``
     - 2
     - 942 to 958
     - 856 to 856
   * - ``u_core.u_clk_rst.u_read_sync``
     - 2
     - 987 to 1003
     - 871 to 871
   * - ``u_core.u_clk_rst.u_tick_sync``
     - 2
     - 837 to 854
     - 856 to 856
   * - ``u_core.u_clk_rst.u_underflow_sync``
     - 2
     - 1065 to 1082
     - 830 to 830
   * - ``u_core.u_clk_rst.u_write_sync``
     - 2
     - 990 to 1006
     - 875 to 879
   * - ``u_core.u_vid_in.u_input_fifo.gen_sync[*].u_wr_to_rd``
     - 6
     - 1057 to 1088
     - 845 to 856
   * - ``u_core.u_vid_in.u_vector_fifo.gen_sync[*].u_wr_to_rd``
     - 8
     - 860 to 900
     - 792 to 811
   * - ``u_core.u_vid_in.u_vector_fifo.u_rd_reset``
     - 2
     - 909 to 926
     - 852 to 852
   * - all
     - 36
     - 837 to 1139
     - 792 to 894

.. END POWER TABLES

IR drop with BIST
-----------------

``make metrics-ir-bist`` (``scripts/ir_bist.py``) solves the static drop of both core rails with the cell powers of
a BIST window for each macro, fed at the pad points of the sign-off configuration. It now takes each SRAM's power
from its counted accesses in the window's trace as well. In BIST the macro under test is enabled in every cycle and
every column clock runs, so the timer is only about 10% low there, and the drop moves little:

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs as the timer reads them
     - SRAMs counted (e)
   * - SRAM power in the window of column 0
     - 17.17 mW
     - 19.08 mW
   * - worst VDD drop
     - 2.33 mV (0.194%)
     - 2.65 mV (0.221%), BIST on column 5
   * - worst VSS drop
     - 2.41 mV (0.201%)
     - 2.57 mV (0.214%), BIST on column 6

The drops with the timer's SRAM power are those of run signoff-eco2 (``make metrics``). The rest of the table comes
from ``make metrics-ir-bist METRICS_BUILD=build/power-dev`` on the same database. The limit is 1.6% at the
workload's own power.

The SRAM power of a BIST window holds more than the macro under test. The one ``bist_hold`` of ``mbist`` opens every
column gate, and the BIST address and strobes reach all nine macros. In the release the data bit did too, and each
bank that was not under test drew 1.1 mW, nearly all of it in its BIST input pins (7.7 of the 19.1 mW in the window
of column 0). The data bit now reaches each macro through a register beside it, which follows ``mbist`` in every
cycle of BIST, so the ``A_BIST_DIN`` and ``A_BIST_ADDR`` pins of the banks not under test still toggle as in the
release, and the nine registers add their own small load. This has not been measured on the current RTL.

In run signoff-gates, ``make metrics-ir-bist`` with the counted SRAM figures reads 2.63 mV (0.219%) on VDD and
2.33 mV (0.194%) on VSS, both with BIST on column 5. The sign-off command's IR check at the workload's power, with
``power.macro_mw``, read 1.12 mV (0.094%) in the same run. In run signoff-eco2, with 0.23 mW of SRAM power, it read
0.10% on VDD and 0.12% on VSS.

Idle power
----------

In run signoff-trim idle standard-cell power is 1.975 mW, 12.7% of full load's 15.585 mW, against a budget of
2.338 mW (``make metrics-power``, idle table above). It was 1.969 mW (12.7%) in run signoff-close, 1.843 mW (12.0%)
in run signoff-gates, before the fourth ECO round, and 3.261 mW (20.6%) in run signoff-eco2, before the regional
gates. Over half of that last
figure was the always-on core_clk tree, which spanned the whole band for 71 ungated registers.

The pipeline and control regions now close while no video is processed, and 36 registers stay on the root of
core_clk. The timer's groups read as follows in the idle window of run signoff-close:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - vid_clk tree above its gates
     - 126
     - 0.512
   * - logic
     - 34,799
     - 0.233
   * - vid_clk registers behind a gate
     - 1,115
     - 0.225
   * - core_clk tree below the gates
     - 2,367
     - 0.194
   * - vid_clk registers with no gate
     - 68
     - 0.193
   * - core_clk registers with no gate
     - 36
     - 0.165
   * - core_clk tree to the registers with no gate
     - 24
     - 0.133
   * - vid_clk tree below its gates
     - 380
     - 0.102
   * - core_clk tree to the gates on the root
     - 3
     - 0.078
   * - the rest (spi_clk, the gates, gated core_clk registers, leakage)
     -
     - 0.134

The always-on part of core_clk, from the pad to the gates on the root and to the registers with no gate, takes
0.376 mW against 1.81 mW before. The largest clock item is vid_clk's tree above its gates, which has to run because
the output carries timing codes in every line. The fourth ECO round's buffers on the video port registers' clock
pins added 62 cells and 0.075 mW to it, and 58 cells and 0.038 mW below the gates. The group table was not made
again for run signoff-trim, whose fifth round adds 36 clock buffers, all below the gates or on one scan flop's pin.

What was not run
----------------

- The sign-off command ran with ``power.macro_mw`` in run signoff-gates: 33.9 mW in all, 5.8 mW of it in the
  SRAMs, and a static drop of 1.12 mV (0.094%) at that power. Run signoff-close is given in runs/.
- Every figure is at the typical corner. The SRAM energies are the typical Liberty's scalars, with no dependence on
  slew or load, so every SRAM figure and every total that holds one is an estimate.
- The counted SRAM figures take the Liberty's energies for the ``A_CLK`` and ``A_BIST_CLK`` pins as they stand. The
  Liberty has no condition on ``A_BIST_EN``, so a macro that saw accesses on both ports in one cycle would be
  counted twice. No run does that.
