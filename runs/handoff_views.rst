Hand-off views and slice budgets
================================

Plain ``make`` now builds both levels to their hand-off views (commit d07135d), and ``make
slice-budgets`` compares the slice's port budgets with the top's final layout (commit b64615c).
The layout is that of commit 4f6e64d, and neither change touched it: the rebuilt Liberty views,
abstracts, netlists, DEFs and GDS files are byte for byte those of the copied build.

SPEF for each corner
--------------------

The kit's OpenRCX rules hold one model, so the layout tool can extract only one set of
parasitics. Each corner's SPEF is the routed repair's extraction with its capacitance unit set
to 1.12, 1 or 0.88 pF, the factors that sign-off applies to its own extraction. Flat timing
now reads the SPEF of the corner that it times, where it read the unscaled file at both corners
before. At the slow corner this costs a few picoseconds inside the slices:

.. code-block:: text

   flat_timing: FAIL flat_timing.func.slow.setup        WNS -0.005 ns, TNS -0.005 ns, 1 violating endpoints

.. list-table:: ``make flat-timing``, func, slow corner (commit d07135d)
   :header-rows: 1

   * - Figure
     - Unscaled SPEF
     - Slow SPEF (x1.12)
   * - WNS
     - -0.000 ns, 0 violating endpoints
     - -0.005 ns, 1 violating endpoint
   * - Worst hold
     - +0.218 ns
     - +0.153 ns

The missed endpoint is ``u_slice0/u_dump_store.g_entry[0].u_word.q[35]``, a latch word of the
dump store. The other three runs (func fast, scan slow, scan fast) meet setup and hold. With
the parasitics of the sign-off runs, which scale the same way, flat timing has no violation
(runs record closure). The miss therefore lies in the flow's own extraction, which differs from
sign-off's at least in the cut resistances that sign-off sets before it extracts; which
difference moves this path was not traced.

Slice budgets
-------------

The check times the top flat with the four extracted slices and counts every budgeted slice
pin from its slice's mean register clock arrival. It takes about 35 s for both modes at both
corners, and it fails:

.. code-block:: text

   slice_budgets: FAIL func slow u_slice0 sonar_rst_n late at sonar_rst_n, margin -2.631 ns
   slice_budgets: FAIL func slow u_slice3 scan_out late at scan_out[3], margin -2.649 ns
   slice_budgets: FAIL func slow u_slice2 out_* early at out_elem[3], margin -0.286 ns
   slice_budgets: FAIL func slow u_slice1 elem_* early at elem_data[1], margin -0.147 ns

The late budgets of the element, configuration, output and status ports hold in all four
positions, with at least 0.110 ns to spare (element inputs of slice 3). The misses are the
top's reset tree to the slices (5.4 ns from the synchronizer, against the 2.5 ns that the
budget assumed), the scan ports in func (the top's own budget at its scan pins is 3.85 ns,
above the slice's 3.5 ns), and early margins of up to -0.286 ns where the top's link registers
run up to 0.42 ns after the slice's port registers. Flat timing meets hold on every path. The
integration notes give the whole table.

The broken case ``tests/cases/slice_budgets_short_config.tcl`` holds the configuration inputs
to 1 ns, and ``make slice-budgets-bad`` sees the check refuse it on all four slices (margins
-0.781 to -2.098 ns).

Not done
--------

The budgets were not changed, and the top's reset tree was not rebuilt. The top's own abstract
and timing views (``sonar_rx.lef``, ``sonar_rx_*.lib``) are built but were read by no tool. No
sign-off run was made on the rebuilt views, since the layout they come from is unchanged.
