Design review
=============

The implementation plan was reviewed against the requirements by reading
alone, in three parts: ordinary operation; limits, errors and mode changes;
and the budgets. Later readings added rows for each change of the plan.
R-1 to R-6 come from a second reading, R-7 to R-9 from the moved header
output, R-10 to R-19 from the revised header route (a wide wire over the
slices, which was dropped because the sign-off's extraction does not
credit it, and repeater spacing by layer, which the bus plan check now
applies), R-20 to R-24 from the moved scan pins and chains, the header
output entry and the exact partition origins, and R-25 to R-32 from the
session refresh that runs beside the issue. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. A row whose fix is not made stays open in this table, and
its sign-off or bus plan miss, if any, in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 3,072 sessions in hashed buckets of four: about 18.5% of buckets get a
       fifth key and about 327 sessions find no place
     - high
     - four-choice cuckoo table, one hash per way; moves write the copy
       before invalidating the original
     - reference model test of 3,072 random UE addresses; bench run moving
       an entry during traffic
   * - DR-2
     - one session at the pipe's peak: a header reads the state written two
       headers earlier and gets twice the refill
     - high
     - at issue, forward the youngest in-flight match, its words and its
       issue time; the product is computed before the dependent stage
     - context pipeline model; bench run of A-A and A-B-A streams at peak
   * - DR-3
     - two headers in consecutive cycles to a slice with one credit; the
       registered ready could not see the second one's slice
     - medium
     - key queue after the hash; ready counts free tags and queue entries
     - bench run of back-to-back headers to a slice with one credit left
   * - DR-4
     - a waiting commit token overtaken by staging for another session, and
       an AXI reset that could not reach staging inside a slice
     - high
     - staging in the top; the token carries both entries with their
       positions; SLVERR to a busy slice; the AXI reset never clears a token
     - path switch model; bench runs of a second commit and of an AXI reset
       with a token in flight
   * - DR-5
     - software reuses an endpoint while the old path's packets and end
       marker still wait at a stalled egress
     - medium
     - commit_busy clears, with an interrupt, only when the end marker leaves
     - bench run of a commit with the egress stalled
   * - DR-6
     - clk_axi had no output and an unknown phase; an AXI reset during a core
       reset met too few clk_axi edges
     - high
     - clk_axi_out, divider cleared by the core reset, AXI reset captured
       asynchronously and held for its minimum length
     - bench reset runs; four-state reset simulation; sign-off timing of the
       AXI ports against clk_axi
   * - DR-7
     - a table write queued behind a stalled egress, then an AXI reset, and
       the stale response answers the next read
     - medium
     - commands use idle memory slots within a stated bound; epoch bit
     - bench runs of commands with hdr_out_ready low and of an AXI reset with
       a request outstanding
   * - DR-8
     - result buses on M4 and M6 to a merge in the east region cross layers
       that belong to the slices and the partition
     - medium
     - the merge is the partition's input stage on its west edge; the top
       uses M6 and M7 over slices
     - bus plan check on the routed top; floorplan check of routing layers
   * - DR-9
     - about 400 station flops at the 144 um2 centre crossing
     - medium
     - station regions along the spine arms
     - bus plan check; placed timing of the station hops
   * - DR-10
     - 1,269.6 um of memory height cannot face the logic from the north edge
     - medium
     - vertical columns with pin channels of about 20 um
     - floorplan check (orientation, pin side, keep-outs); routed slice
   * - DR-11
     - a fixed three-quarter share overloads a slice with one pipe
     - low
     - the workload reads SESSION_PIPES and derives the share
     - workload run, which prints the share
   * - DR-12
     - the header bus counted at 1,090 wires
     - low
     - 1,095 wires (1,088 bits, 6-bit tag, valid)
     - bus plan check
   * - R-1
     - a downlink window of 128 packet bytes loses 44 bytes to the outer
       headers
     - high
     - win_bytes in the metadata; at most 84 bytes in a downlink window, the
       rest joined by the traffic manager; status 5 otherwise
     - golden vectors with 84-byte and over-long windows
   * - R-2
     - a table write moves another session into the row that a waiting token
       will overwrite
     - high
     - table writes to a slice get SLVERR while its commit_busy is set
     - path switch model; bench path switch run
   * - R-3
     - after a deletion, a queued header reads an endpoint entry that
       software has already given to another peer
     - medium
     - DRAIN register and drain_busy; software waits before reusing an
       endpoint released by deletion
     - bench drain run
   * - R-4
     - an AXI reset asserted asynchronously into synchronous resets clears
       part of the staging while the commit request still sets
     - high
     - the reset is captured by one flop and reaches the logic through two
       more clk_axi flops
     - bench run of an AXI reset in each cycle of a commit; four-state reset
       simulation
   * - R-5
     - requiring an unused endpoint index for every switch runs out after
       about 824 switches
     - medium
     - a switch may use any index that already holds the new peer
     - reference model procedure test
   * - R-6
     - an AXI reset clears commit_busy while its token is still in flight,
       and a second commit's completion is then misread
     - high
     - commit_busy lives in the core domain and only the end marker or a
       core reset clears it
     - path switch model; bench run of an AXI reset with a token in flight
   * - R-7
     - with the rewritten header leaving by the partition's east edge,
       hout_valid and the freed tags' valid still came from one flop, whose
       two pins stand about 263 um apart; the partition missed its output
       budget on hout_valid by 12.4 ps
     - medium
     - tag_valid gets a register of its own beside tag_id
     - partition sign-off, output budget of hout_valid and tag_valid
   * - R-8
     - nothing held the header output row to its length; at the first
       outline the east arm beside the partition is 107 um, and 1,090 pins
       at two M5 tracks need 104.6 um plus the ends
     - low
     - the pin placement stops when a row does not fit; the built outline
       gives the row 128 um or more
     - top floorplan stage
   * - R-9
     - the bus plan had no entry for the rewritten header, so its 1,090
       wires were checked against nothing
     - low
     - the bus plan has an entry from the partition's east edge into the
       output stage, whose registers are held to the east arm without a
       placement region (a region left 262 sites short)
     - bus plan check on the routed top (run F4)
   * - R-10
     - 1,095 header wires at two M6 tracks need 140 um of height, but they
       cross level with stations in a region of at most 119 um that ends
       20 um under the spine; bit 0 then jogs about 46 um at minimum width
       and its 302 um stage comes to about 330 ps
     - high
     - none; a header channel region reaching 40 um under the partition
       (139 um) was tried with the wide rule and did not close routing, and
       the rule is not credited by the sign-off's extraction (R-12)
     - open, in the pending list
   * - R-11
     - the 2W2S stage lengths (305 um on M6, 280 um on M7) are longer than
       the minimum-width figures' own R and C products allow; the true M6
       figure lies between 237 and 295 um
     - high
     - none; the wide rule is not credited by the sign-off's extraction
       (R-12), so its stage length no longer decides the route
     - sign-off slew on the routed top; open in the pending list
   * - R-12
     - the wide rule's capacitance is derived, not extracted, and an
       extraction that takes the minimum-width resistance would put a
       305 um stage back at the 654.5 ps case
     - medium
     - none: the sign-off's extraction does take the minimum-width
       resistance for a wire of twice the width, so the wide rule cannot
       meet the limit there and the crossings need a repeater inside the
       slices (an architecture change, not made)
     - extraction trial in the run record of the header crossings and
       wide wires; open in the pending list
   * - R-13
     - fall stages on M3 and M5 were held to the M7 figure of 180 um while
       M3 takes 150 um
     - medium
     - none; the fall stepped at 150 um was tried in trials g6, g7 and g11
       and not kept, because it moved the ingress clock out of the port
       window
     - open
   * - R-14
     - the freed tags' hop from the station back to the ingress register
       had no entry and no stage check
     - medium
     - none yet; tried with the wide rule, not landed
     - open
   * - R-15
     - the straight result hops from u_slice1 and u_slice3 into the
       partition leave about 230 ps for the top's wire, and a result pin at
       the slice's west end is 256 um from the partition
     - medium
     - the port budgets give this hop class 230 ps for the top's wire; the
       longest straight result bit is 115 um (about 100 ps)
     - flat timing of each partition interface (run F7, res\_ of u_slice1
       and u_slice3 at +107.9 and +137.1 ps)
   * - R-16
     - the header output entry named no stage rule, and each bit fans out
       to eight queue entries across a 170 um region
     - medium
     - the entry holds every stage to the repeater spacing; the longest is
       115 um
     - bus plan check on the routed top (run F4)
   * - R-17
     - the budgets' 0.53 ps/um holds for the wide M6 wire only;
       minimum-width M6 and M7 take 0.83 to 0.85 ps/um and M2 1.07
     - low
     - the port budgets use the minimum-width figures; the longest hop,
       354 um for the freed tags, takes about 300 ps of 460 ps
     - flat timing of each partition interface (run F7)
   * - R-18
     - the RTL freeze section gives a 919.0 um outline with the notch at
       551.4 um, the floorplan section 959.0 um and 575.4 um
     - low
     - the RTL freeze section names its figures as those of the 40 um
       strip at the freeze and points to the floorplan section
     - reading
   * - R-19
     - the other buses' 734 tracks over a slice row are not reproduced; a
       cut over u_slice3's west end counts 874, which leaves about 550 of the
       tracks that the specification counts after the supply straps
     - low
     - none yet; the count still fits
     - global route of the top
   * - R-20
     - the integration notes still gave the scan pins on the south edge and
       the old chain lengths, and said the top's flops lead each chain
     - medium
     - the pin table and the scan section give the west-edge pins, the new
       lengths and the RTL order (partitions first, then the top's flops)
     - reading; scan shift simulation of the routed top
   * - R-21
     - the exact origins step on M2's LEF pitch (0.036 um), but M2's tracks
       repeat every 0.27 um unevenly; a partition 1.152 um lower puts all
       848 of u_encap's M2 pins off the top's tracks, and the bus plan
       check compared the database with the same calculation
     - low
     - the bus plan check also holds every partition signal pin to a track
       of the top's grid for its layer
     - bus plan check, seen to fail on that case (848 pins off)
   * - R-22
     - the guard against ending a chain on a synchronizer's first stage
       matched only asynchronous flops, which have no scan twin, and missed
       the AXI reset request's first stage, a scan flop
     - low
     - the guard matches every synchronizer's first stage by its name as
       the database writes it
     - scan join of the top; crossings check of the sign-off
   * - R-23
     - the header output entry holds its registers only to the whole east
       arm, with a length limit of 552 um, counts no wires and does not
       follow the output stage to the pins
     - low
     - none; the specification says what the entry checks
     - bus plan check
   * - R-24
     - no chain has a lockup element, chain 3 steps between clk_axi and clk
       66 times and chain 4 24 times, and in shift mode clk_axi comes from a
       clk leaf through the mux
     - low
     - none; shift-mode hold across those steps is timed by flat timing and
       the sign-off's shift mode at FF
     - flat timing, FF shift hold
   * - R-25
     - a refresh that writes needs its pair idle in two adjacent cycles (the
       second read and the write); with a pipe's slots in the pair order B,
       B, B, A, A, A, A, pair A is idle in 43% of the cycles but never in two
       adjacent ones, so a stale pair-A session waits until it is forced
     - medium
     - open: registering the aged word so that it can be written in any
       later idle cycle would need 128 flops a pipe, which the slice's die
       goal did not allow on run F17; the specification states the case
     - steered bench cases CP-11 and CP-13 (a held-off write reads again)
   * - R-26
     - a forced refresh in R-25's pattern holds the fourth header of a burst
       for up to 8 cycles, so that header takes 32 cycles against the 27 of
       the requirements, and at one header every two cycles into one pair
       the lost slots are never made up
     - medium
     - open, with R-25. A pipe that sends four or more sessions of one pair
       in turn at one header every two cycles reads or writes both banks of
       the pair in every cycle, since each header reads both words at issue
       and writes both at write-back, so no refresh can reach the pair
       without costing slots. Bounding the lag without a slot would take
       per-session age state outside the banks (two bits a session, 2,048
       scan flops a slice, whose 750 um2 alone take over 1,200 um2 of die at
       62%, with less than 100 um2 left under the slice's goal) or banks
       with a second port. The specification's latency and rates sections
       state the case
     - RF-5 and RF-7, in pipes 1 and 0 (four slots lost, headers resume);
       no run of 2^22 cycles
   * - R-27
     - a window read of a stale session's word 1 every 2 ms, in R-25's
       traffic, cancels each of its refreshes, so last falls 2^32 units
       behind after about 47 s and the next header is wrongly red
     - medium
     - a window write of the session ends only the try, and the refresh
       probes the same session again with the same deadline once the command
       has written back; window reads and end markers never affect a
       refresh, and the interface's bound has no exception for commands
     - RF-3, RF-8, RF-9 and CP-15 to CP-18, the context pipe model's
       faults 14 to 18, and the credit test's aging case in the sign-off's
       bench
   * - R-28
     - a window write of word 0 sets last to any value, and no register
       gives now, so software can write a lag that the refresh never
       mends, and the state of now after rst_n is not stated
     - medium
     - open; the interface says that a written last counts as written
     - none
   * - R-29
     - a forced refresh released by a waiting context command and forced
       again takes up to seven header slots, not four
     - low
     - the interface gives seven with a command
     - RF-6 (read first)
   * - R-30
     - the refresh writes from the memory's output in the cycle after the
       read, through the aging logic, a path of one cycle that no budget names
     - low
     - none needed; the path is timed in the slice's flow and sign-off like
       any other
     - sign-off slack of the slice
   * - R-31
     - a pass in which every session needs a write takes 69 cycles a session,
       35,328 cycles with two pipes, above the 34,400 the interface gave
     - low
     - the interface gives 35,400 and 70,700 cycles
     - idle case of ``make bench-idle``
   * - R-32
     - wording: the elapsed-time rule said that it never wraps without the
       refresh's exceptions, "in flight when the refresh reads" could mean
       the second read, and "both bank pairs" excludes one pipe's four
     - low
     - the interface and specification say "at the probe" and "every bank
       pair" and point to the exceptions
     - none
