Design review
=============

The plan of the block was reviewed before design work by working concrete
cases through it. This table keeps each fault that was shown, with its
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Rows DR1 to DR9 come from the review of the plan, and
rows DR10 and DR11 from a second reading of the plan against the
requirements. Rows DR12 to DR17 come from the change to two-entry
allocation, which is landed as an ECO, and rows DR18 to DR22 from a reading
of the changed specification against the requirements by a reviewer who had
no part in it. The ECO's rows are covered by the ECO's bench (the patched
copy that ``make eco-bench`` builds and checks).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A loop whose blocks keep lookups on one side blocks updates of that
       side. With a fixed 16-cycle steal one update took about 17 cycles, and
       a queued block waited past the ring's 256 lookups.
     - high
     - Shared read when the lookup reads the same index, no write of an
       unchanged word, forwarding between updates of one word, a steal after
       4 waiting cycles (2 with more than 8 packets queued). The side-mix
       condition, the steal wait and the fetch unit's 64-lookup rule are in
       the specification (Throughput and bounds).
     - Bench runs ``workload``, ``sequential``, ``loop_three``, ``loop_one``
       and ``same_side``, each printing its update interval and stolen
       lookups, with the assertion that no update reaches U0 more than 256
       lookups after its lookup.
   * - DR2
     - Unreset history made lookup folds differ from the engine's fold of
       the ring, and in four-state simulation the first lookup drove an X
       address into the SRAMs.
     - high
     - Head, ring, window and folds reset to zero, the LFSR to a non-zero
       seed.
     - Bench run ``reset`` from a random state; ``make xcheck``, a
       four-state simulation of the RTL and the synthesized netlist through
       reset and the sweep; sign-off gate simulation, 22 of 22 in the whole
       run on the final layout (run record r10).
   * - DR3
     - At 11 or 12 tables, channels sized as core width over the tiles were 8
       to 9 um, 70 to 100% full, and the hold count was wrong.
     - high
     - Channel width from the tile's own area at no more than about 55%
       density and at least 14 um. Three rows of four tiles at 11 or 12.
       About 7,400 hold cells budgeted for 1,480 SRAM inputs.
     - Floorplan check in CI: per-channel density after global placement.
   * - DR4
     - With ``rst_n`` only registered, a packet was accepted and lost in the
       first reset cycle, and a request in the first cycle after reset got no
       response.
     - medium
     - The raw pin gates ``upd_ready`` and clears the L0 valid registers.
       ``rst_n`` sits at the north end of the west edge.
     - Bench run ``reset``: no handshake while ``rst_n`` is low with
       ``upd_valid`` held high, and a request in the first cycle after reset
       answered 5 cycles later.
   * - DR5
     - A configuration packet changed the mask of an update ahead of it, and
       a lookup's mask could differ between L1 and L3.
     - medium
     - A configuration waits at U0 until U1 to U5 are empty. A lookup carries
       the mask it sampled at L1.
     - Bench run ``config``: a mispredicting update followed by a
       configuration that disables its allocation tables, with its side
       blocked for 0 and 20 cycles.
   * - DR6
     - With no tagged alternate the engine could not tell whether to change
       the provider's useful count.
     - medium
     - A base-direction bit per slot in the update packet.
     - Bench run ``directed``: two updates that differ only in the base
       direction.
   * - DR7
     - A hand-built trunk left gated branches unbalanced against the 30 ps
       port-register window.
     - medium
     - One root in the middle of the north band, balanced by the tree
       builder with the clock gates included.
     - The first clock-tree database (``make clock-report``): the port
       registers arrive within 26.1 ps of their own mean at the slow corner
       and 13.9 ps at the fast one, before routing; on the routed layout
       within 8.9 ps (run record r10).
   * - DR8
     - One source point per bump read 2.7% of IR drop over the SRAM rows.
     - medium
     - Bumps on a 50 um pitch modelled as 16 um pad footprints on the M9
       straps.
     - The ``ir`` check of the first whole sign-off run, fed at the bump
       footprints that ``make bumps`` writes: 0.96% and 2.08% against 2.5%
       (run record r10).
   * - DR9
     - Allocation merged into the per-table slot commands at U4 made the
       two-entry change copy the whole decision, over the 3% ECO bound.
     - medium
     - ``tage_alloc``'s per-slot allocation mask is a register group of its
       own at U4, combined in the tiles at U5.
     - ECO rehearsal (``make eco-rehearsal``) on the first clock-tree
       database: only the 32 U4 allocation-mask registers change, 268 cells
       added and 37 resized of 56,076 (0.54%); on the routed database, 305
       of 54,990 (0.55%, run record r10).
   * - DR10
     - Four even blocks fill one table's buffer with side-0 words, and an
       odd update then stalls U5 while a loop of even blocks holds side 0.
       A steal of the odd update's own side frees nothing, so updates stop.
     - high
     - The wait counter also counts U5 stall cycles, and a steal cycle takes
       the lookup off every bank, so each full buffer drains its oldest word
       ahead of U2.
     - Bench run ``directed`` (full-buffer case followed by a loop of even
       blocks). With the stall left out of the wait count, that run fails
       (run record r04).
   * - DR11
     - Two back-to-back updates of one word: the younger compares tags
       before the older's new word exists, so its U4 decision uses the old
       tag and its command lands on the newly allocated entry.
     - high
     - An update waits at U2 while an older one in U3 or U4 uses the same
       word in any table, then reads the older's U5 word by forwarding.
     - Bench run ``directed`` (back-to-back updates of one word with
       lookups idle). With the hold at U2 removed, that run fails (run
       record r04).
   * - DR12
     - The text did not say when the two new words are written, or how a
       pair meets the same-word hazard, lookups, a full buffer in one of its
       tables, the steal and a configuration. A full buffer in one table
       could be read as delaying only that table's word.
     - medium
     - Subsection Allocation in two tables. Both words enter their buffers
       at the end of the first U5 cycle without a stall, one full buffer
       stalls the whole of U5, and lookups see both entries or neither.
     - ECO bench run ``directed``, cases ``full_buffer_lower``,
       ``full_buffer_upper``, ``full_buffer_both``,
       ``pair_then_same_word``, ``pair_over_buffered_word``,
       ``disabled_table_drains``, ``enables_change_in_flight``,
       ``steal_drain_side`` and ``steal_after_stall``.
   * - DR13
     - A slot with exactly one candidate was not stated to be a success, so
       its effect on the aging count was open. The RTL and the model do not
       count it.
     - low
     - Decision at U4, item 4: a slot that allocates one or two entries has
       not failed.
     - ECO bench run ``directed``, case ``one_candidate``. That case runs
       with aging off, so no case checks that a single allocation leaves
       the aging count alone.
   * - DR14
     - The allocation mask register still read as one-hot per slot, so a
       check for one bit per slot would reject a correct design.
     - low
     - The mask has up to two bits set for each slot, and each tile takes
       its own table's bits.
     - ECO bench run ``directed``, cases ``more_than_two_candidates`` and
       ``two_candidates``.
   * - DR15
     - Both new entries predict the resolved direction, so while both hit
       the alternate agrees with the provider and no useful count rises. The
       bench fill of one index by neighbours no longer ends, and the check
       "allocation never failed while filling one index" fails.
     - medium
     - Note under Decision at U4, limited to the case where no table between
       or above the two hits. The bench makes each allocated entry useful
       with its table enabled alone before the next neighbour.
     - ECO bench run ``directed``, case ``aging_after_reset``.
   * - DR16
     - In a steal cycle in which the waiting update issues, the old text let
       every table drain, although the update holds the banks of its own
       side.
     - low
     - Side steal: a table drains only on the side that such an update does
       not read. Every table drains only when U5 stalls. The RTL and the
       model already behave so.
     - ECO bench run ``directed``, cases ``steal_drain_side`` and
       ``steal_after_stall``.
   * - DR17
     - The choice rule as one long sentence was easy to misread for exactly
       two candidates with the LFSR bit at 1.
     - low
     - The rule is a table of candidate count and LFSR bit.
     - ECO bench run ``directed``, cases ``more_than_two_candidates``,
       ``two_candidates``, ``one_candidate`` and ``no_candidate_aging``.
   * - DR18
     - The threshold falls from 4 to 2 while the wait count is 3. Read as
       equality, "reaches the threshold" never comes true, and the update
       and the queue behind it hang.
     - medium
     - Side steal: the steal follows the waiting cycle that brings the count
       to the threshold or above. The RTL (``wait_count >= wait_limit``),
       the model and the frozen design already compare so.
     - ECO bench run ``directed``, case ``steal_threshold_drop``.
   * - DR19
     - A steal cycle in which U5 still stalls could count as a waiting cycle
       or not. The choice moves the next lookup that reports no tagged hit
       by one cycle.
     - medium
     - Side steal: a steal cycle counts like any other cycle, so a stalled
       one leaves a count of 1. This is what the RTL, the model and the
       frozen design do.
     - ECO bench run ``directed``, case ``steal_after_stall``.
   * - DR20
     - A lookup has its L1 in the cycle in which a pair replaces one
       buffered word in place and adds a new word in the other table. If
       L2 read the buffer again, the lookup would see one entry of the pair.
     - low
     - The L1 row captures the matching write-buffer word, and L2 uses the
       word captured at L1. The RTL saves the replaced word for L2
       (``look_saved``), and the model reads the buffer at L1.
     - ECO bench run ``directed``, case ``pair_over_buffered_word``.
   * - DR21
     - With table 8 disabled and an aging period of 2, mispredicts whose
       provider is table 7 fail and advance the aging count, although no
       entry lies above them to age.
     - low
     - None in the design. Decision at U4, item 4, now states that only
       table ``NUM_TABLES`` as provider is exempt, as the RTL and the model
       do.
     - ECO bench run ``directed``, cases ``top_enabled_provider_fails``
       and ``aging_all_disabled``.
   * - DR22
     - The interface gave the aging period in failed allocations, the
       specification in updates. An update in which slots 0 and 2 both fail
       ages with a period of 2 under one and not under the other.
     - low
     - The interface counts updates with a failed allocation in any slot.
       The specification adds that the count steps once as the update
       leaves U4, so an update held there by a stall counts once.
     - ECO bench run ``directed``, cases ``aging_unit``,
       ``aging_held_at_u4`` and ``no_candidate_aging``.
