Model checking
==============

Two Murphi models check the path switch and the context read-modify-write loop
of the slice. Both were written before the RTL, and the context pipe model now
follows the pipe as built. Both are checked by Rumur at the smallest size at
which requests collide. ``make model`` builds each model into
``build/murphi/`` (or the folder named by ``MURPHI_BUILD``), compiles the
generated checker with four threads and runs it, and fails on any error or on
a run over five minutes. ``make model-faults`` runs each model once for every
deliberate fault it carries and fails unless every fault is caught. A fault is
chosen by the constant ``FAULT`` at the top of the model, which the fault target
patches in a build copy.

Path switch
-----------

``formal/murphi/path_switch.m`` holds the messages of one slice's path switch.
Software stages the new entries of session S, writes COMMIT, writes the entry of
another session T, moves S's entry between its two cuckoo rows, rewrites an
endpoint entry once it believes it free, and may reset the AXI domain. The top
holds the commit token, inserts it into the dispatch stream as two beats with
one tag, and keeps commit_busy. The lookup front end looks up downlink packets
of S and T, and the token's second beat reads the old downlink entry and writes
the new downlink and uplink entries in one step. The end marker follows the old
entry's session into its pipe. Each session has its own pipe, the result path
keeps each pipe's order, and the output may hold a header for any number of
steps. commit_busy clears and the interrupt is raised when the end marker
leaves the output.

Sizes: sessions S and T, two rows for S's key, endpoints 0 and 1 for S's paths
(T has a third that is never rewritten), three tags, three packets in a run with
at most two in flight, three COMMIT writes of which two can be accepted, two
table writes, one endpoint rewrite, one AXI reset and queues of four entries.

Checks:

* Ownership. A table write or staging write to a busy slice changes nothing.
  Software rewrites an endpoint only when no header, token beat, end marker or
  waiting token names it.
* Data. Every copy of S's downlink entry and its uplink entry hold the path of
  the last applied commit. A downlink packet of S carries the TEID and endpoint
  of one path wholly. The end marker carries the old TEID and endpoint.
* Order. A downlink packet of S leaves after the end markers of every commit
  applied before its lookup and before the end marker of the next one.
* Messages. A packet between the two beats of a token, a lone beat, a token
  inside a token and an end marker at the output while commit_busy is clear are
  errors.
* Deadlock freedom. commit_busy is set whenever a token or its end marker is
  in the engine, and from every state commit_busy can clear (a Rumur liveness
  property). A state with work left and no rule enabled is an error.

The passing run in ``make model`` explored 178,508 states in 1 s on the
development machine.

Context pipe
------------

``formal/murphi/context_pipe.m`` models one session pipe of
``rtl/slice/gtpu_slice_pipe.sv`` cycle by cycle with the context bank pair of
two sessions. Each rule is one clock cycle. A command issues in the cycle of
its session select register and reads both words then. The read data and the
forwarded word 0 are registered the next cycle, the choice between them and the
elapsed-time subtract take the cycle after, and the refill product the one
after that. The dependent stage starts four cycles after issue and lasts two
cycles, its result and updated words are registered as it ends, and the
write-back register writes both words seven cycles after the read. Commands
issue at most every second cycle and never in a cycle with a write-back, so up
to three older commands of a session are in flight at an issue.

At issue a command is compared with every older command of its session in
flight, separately for each word. Word 0 comes from the youngest header or
word 0 write, and word 1 from the youngest header or word 1 write. The words
come from the match as its dependent stage ends, which for a match two cycles
ahead is the cycle in which the new command's dependent stage starts. The
last-update time comes from the word 0 match and is known at issue. Commands
are headers and configuration reads and writes of either context word. A write
carries the other word from that word's match and writes both back. The
reference applies each command to its own copy of the contexts in issue order,
in the cycle it issues.

The pipe refreshes one session at a time beside the issue, and it uses the
pair only in cycles with neither an issue nor a write-back. In the model a
refresh of either session can fall due between any two cycles. A probe reads
word 0 in the first such cycle. In the next cycle the last-update time read
is registered and the session is compared with stages 1 to 7, once for
headers and once for configuration writes. In the cycle after that, the
decision, the refresh ends with no write if the compare found a header of its
session, if stage 1 holds one, or if the word is not stale. Otherwise a
configuration write of its session found by the compare or standing in stages
1 to 7 restarts it. With no such write it reads word 0 again in the next idle
cycle and writes it back aged in the cycle after that if the pair is still
idle, or else reads it once more later. Up to the write, a header of its
session in stage 1 ends it with no write, and a configuration write of its
session in stages 1 to 7 restarts it. A restart keeps the session and the
deadline, and the refresh probes again in the next idle cycle, so while the
write is in flight every try is restarted in turn. Configuration reads never
affect a refresh. The refresh never touches word 1, takes no issue slot and
is never a match. A waiting refresh can become forced at any time, and it
then holds headers back until it ends, while configuration commands still
issue.

Half the model's time range, four cycles, stands for 2^31 time units. A word is
stale when its last-update time lies four cycles or more back, and aging adds
four cycles to the last-update time and their refill of two tokens to the
bucket. The refill splits exactly, as in the pipe, so a header after the
refresh finds the tokens it would have found without it. The reference ages its
own copy in the cycle of the write, as one step. The refresh decides on the
probe's word but ages the word it read again, so at the write the model also
asserts that no header or configuration write of the session is in flight and
that the word read again is the probe's. Without these checks a header's fresh
update, aged by 2^31 units, would match a reference aged in the same way. A
refresh that wrote back the word it read unchanged would be caught only where
it undoes an update.

The context is kept small. Word 0 holds a token count (0 to 3) and the
last-update time (modulo 8). Word 1 holds a packet counter and the sequence
number (both modulo 4). A header refills one token per two cycles of elapsed
time, is green when it finds two tokens and then takes them and advances the
counter and the sequence number, and is red otherwise. The model computes the
whole update in the dependent stage. A configuration write of word 0 fills
the bucket and sets the last-update time to 0. A write of word 1 clears the
counter and the sequence number.

Sizes: two sessions in one bank pair, seven cycles from read to write-back with
up to four operations in flight, a one-entry queue in front of the pipe, eight
command kinds, a refresh of either session that may restart and become forced,
and runs of up to five operations from the reset contents, a refresh counting
as one. The two sessions are a scalarset, so the checker keeps one of every two
states that differ only by swapping them.

Checks:

* Data. Each header's color and sequence number, each configuration read and
  each write-back equal the reference. The memory of a session with no
  write-back in flight equals the reference (an invariant), so a write that
  undoes an update is caught even where nothing reads the session again. At
  a refresh's write no operation of the session that writes back is in
  flight, and the word read again equals the probe's. A header four to seven
  cycles after the last update gets the same refill from the aged word as
  from the word it replaced.
* Refresh. The model records, apart from the pipe's own compare, the headers
  and configuration writes of the session in flight at the probe or issued
  after it. A refresh that ends with no write must have such a header, or
  have found the word fresh at its decision. Otherwise the session stays the
  refresh's session, so a restarted refresh is never lost and a
  configuration read never ends one. A restart must have such a
  configuration write, so a configuration read never restarts one either.
* Order. Write-backs come in issue order.
* Ownership. Each bank of the pair has at most one access in a cycle, the
  refresh's probe, read and write of word 0 included.
* Timing. Forwarded words are present when the dependent stage starts.
* Deadlock freedom. From every state a waiting command can issue, a header
  held back by a forced refresh included (a liveness property).

The figures are from the runs of ``make model`` and ``make model-faults`` made
with this version of the model on the development machine (15 cores, the
checker at four threads). The passing run explored 38,003,708 states in 235 s,
126 s of them for the search and the rest for the liveness proof, which leaves
65 s of the limit, and the whole target took 245 s. The machine was shared
with other work, and under a heavier load two more runs took 245 s and 248 s,
where the model of the previous refresh rule took 216 s. Each of the eighteen
faults was caught within 921,687 states and 3 s in three runs, and the whole
fault target took 105 s to 128 s. The number of states before a fault is
caught varies between runs, and fault 5 took 20,932 states in one run and
921,687 in another.

A run is bounded to five operations, and a refresh counts as one, so the runs
without a refresh are the five-command runs of the model before the refresh.
Six commands took an earlier version of the model through 58 million states
in 229 s, and it was still proving the liveness property when it was stopped
at 300 s. Five commands and one refresh on top took 168,054,544 states and
1,173 s, 637 s of them for the search. Four commands fill the pipe, so every
overlap of commands in flight is covered with a refresh beside them, but
context values are only those reachable by five operations from reset.

Decisions for the specification
-------------------------------

The models had to fix the following, and the specification should state each.

Path switch:

#. The refusal of staging, COMMIT and table writes is decided against the
   core-domain commit_busy, and the write response to an accepted COMMIT
   comes only after commit_busy is set. The model takes each of these as one
   step. A copy of the bit that lags in the AXI domain would let a table write
   right after a COMMIT through.
#. The token's two beats take consecutive dispatch cycles with nothing between
   them, and the top reserves both ingress slots and the tag before the first
   beat. The lookup front end treats a lone beat as an error.
#. A token waiting in the top for a tag counts as issued. An AXI reset keeps
   it, and keeps commit_busy.
#. The new downlink entry keeps the old entry's session index. The end marker
   follows the old entry's session, so a new-path packet sent to another pipe
   could overtake it. The model assumes the same session.
#. Software finishes any cuckoo move of the session's key before staging, and
   stages the row where the entry then lies. A move between staging and COMMIT
   leaves the old path in the other row.
#. Software stages anew before every COMMIT, and after an AXI reset, which
   clears the staging. A COMMIT of cleared staging would write invalid entries
   at way 0, row 0. The specification should say whether such a COMMIT is
   refused.
#. Software rewrites or reuses an endpoint only after commit_busy of the commit
   that released it has cleared, and never while staging or a waiting token
   names it.

Context pipe:

#. A command does not issue in a cycle in which an older command writes back.
   With issue every second cycle the read and write slots alternate, but after
   a gap a command issued seven cycles after another would read in that
   command's write-back cycle.
#. The dependent stage starts four cycles after issue and lasts two cycles.
   The forwarded words are captured as the match's dependent stage ends. The
   last-update time is taken at issue from the word 0 match: its issue cycle
   for a header and the written field for a word 0 write.
#. Matching is per word. Word 0 comes from the youngest header or word 0 write
   in flight, and word 1 from the youngest header or word 1 write.
#. A configuration write goes through the pipe as a read-modify-write of both
   words. It takes each word from that word's match, replaces its own word,
   writes both back and is a match for later commands for the word it writes.
#. A configuration read takes a read slot and the compare, writes nothing back
   and is not a match for later commands. Its data are each word's youngest
   match's update, or the memory's when there is none.
#. Configuration commands take header issue slots, so they count against the
   one-in-two-cycles rate.
#. A refresh reads and writes word 0 only, each time in a cycle in which the
   pipe neither issues into nor writes back to the session's bank pair. It
   takes no issue slot and no forwarded words, and it is not a match for
   later operations.
#. The compare in the cycle after the probe covers stages 1 to 7, stage 7
   included because its write-back comes after the probe. Headers and
   configuration writes of the session are told apart. Configuration reads
   and end markers do not count.
#. From the decision up to the write, the refresh ends with no write
   whenever stage 1 holds a header of its session, and it restarts whenever
   stages 1 to 7 hold a configuration write of its session, whether or not
   the pair is idle. This catches every operation issued after the probe,
   because in its own issue cycle the pair is busy and the refresh can
   neither read nor write. The pipe registers the test of stages 1 to 7 a
   cycle ahead, from the issue and stages 1 to 6.
#. A configuration write that stands in stage 7 at the compare has written
   back by the decision, so only the compare's result can restart the
   refresh for it.
#. A restart keeps the session and the deadline, and the refresh probes
   again in the next idle cycle, also while the write is still in flight.
   That try is restarted in turn, and only a probe after the write-back can
   lead to a write.
#. A header found by the compare, or a word that is not stale, ends the
   refresh at its decision even when a configuration write of the session
   was in flight at the probe. With a word 0 write in flight the refresh
   then ends on the word that the write replaces.
#. The word written is the one read in the cycle before. A refresh that
   finds the pair busy in the cycle of its write reads the word again,
   because the memory output then no longer holds it.

What the models leave out
-------------------------

The path switch model leaves out uplink packets (the uplink entry is checked
only against the applied path), lookups that miss, a commit whose old entry is
not valid, the epoch bit's effect on configuration responses (table writes
complete in one step), the timing of commit_busy and irq across the clock
domains, the core reset, credits, the 32-cycle bound on configuration
requests, other slices and the merge.

The context pipe model leaves out the second pipe and other bank pairs, the
peak bucket, the QoS gate, byte counters and uplink counters, time beyond
modulo 8, runs longer than five commands, and the queue behind the lookup
beyond a one-entry register. It also leaves out the following parts of the
pipe as built.

* The rate product. The refill is a fixed one token per two cycles of the
  model's time, which advances every cycle, and the whole update is made in
  the dependent stage. The pipe counts time in units of 16 cycles and forms
  the product before the dependent stage. For a header match two or three
  cycles ahead it adds a sixteenth of the rate when the elapsed time is not 0
  and takes the match's tokens only in the dependent stage. That this equals
  the full refill, because such a match is at most one time unit old, is not
  checked.
* The split of word 0. The pipe takes a match's meter fields and last-update
  time earlier than its tokens, through a separate register chain. The model
  only checks that the whole words are there when the dependent stage starts.
* The write data of a word 0 write. The pipe forwards the tokens of a word 0
  write in flight from the window's write data. That these stay put until the
  response is not checked, and the model lets configuration commands overlap,
  which the window never does.
* End markers. They take an issue slot, neither read nor write the context
  and never affect a refresh, so idle cycles stand for them.
* The refresh timer, the turn order and the forced bound. A refresh of
  either session may fall due between any two cycles, which covers the turn
  order and the 64 cycles between refreshes, and a waiting one may become
  forced at any time. Five operations cannot keep the pair busy for long, so
  the model checks only that headers held back by a forced refresh still
  issue. The wait of 2^22 to 2^23 cycles and the cost of at most four header
  slots are not checked. A forced refresh stays forced through a restart,
  but since forcing is left open, a restart that dropped the deadline would
  not be caught.
* Long restart chains. With time modulo 8 a word is stale in only four
  cycles of every eight, so in the model a chain of restarts ends wherever a
  decision falls on a cycle in which the word looks fresh. A chain that ends
  in a write is covered only where every decision falls on a stale cycle.
  Every try decides as the first one does, and the directed cases below run
  longer chains with a larger time range.
* The stale test and the aged word at full width. The pipe compares only the
  top eight bits of now and the last-update time, and the model the whole
  time. The pipe refills 2^27 tokens at a rate of 1 and fills the bucket at
  any higher rate, and with the meter off it moves only the last-update time.
  None of this is checked. Neither is the bound on how far the last-update
  time falls behind, because the model's time wraps every eight cycles.
* The pair test. With one pair in the model, every issue and every
  write-back keeps the refresh off the banks. That the pipe tests the
  session's own pair, and so may refresh one pair while it works on another,
  is not checked.
* A proof that every refresh ends. The environment can always leave the pair
  idle, so such a proof says little, and as a second liveness property it
  took the run over five minutes.
* The reset sweep, the result credit and the choice between a waiting header
  and a waiting command.

Counterexamples
---------------

Both models pass without faults. Each fault below was found by its fault run
(the traces vary between runs because the checker uses four threads) or, where
marked, by a hand-edited copy of the model that was run once and not kept.
Each is written as a directed bench case for slice 0. Sessions, endpoints and
contexts start as in the model: S on endpoint 0, T on its own endpoint, contexts
of both sessions with a full bucket, last-update time 0 and counters 0.

Path switch
^^^^^^^^^^^

PS-1, AXI reset clears commit_busy (``FAULT`` 1). Stage S's new path on
endpoint 1 and write COMMIT. Hold hdr_out_ready low so that the token waits.
Assert axi_aresetn for its minimum length. After the reset STATUS must still
show commit_busy of slice 0, a COMMIT must get SLVERR, and once hdr_out_ready
rises the end marker must leave and commit_busy clear with the interrupt.

PS-2, commit_busy clears when the token passes the lookup (``FAULT`` 2). Stage,
write COMMIT, hold hdr_out_ready low and let the token pass the lookup front
end. commit_busy must stay set until the end marker leaves hdr_out.

PS-3, token beats split (``FAULT`` 3). Stage, write COMMIT, and present a
downlink packet of S on the cycle after the token's first beat would be sent.
The dispatch bus must carry beat 0 and beat 1 in consecutive cycles and the
packet after them, and the packet must leave after the end marker on the new
path.

PS-4, end marker overtakes an old-path packet (``FAULT`` 4, and with no
endpoint rewrite in a hand-edited copy). Send a downlink packet of S, then stage
and write COMMIT while hdr_out_ready is low. Release hdr_out_ready. The packet
must leave on endpoint 0 before the end marker. In the fault run software then
rewrote endpoint 0 while that packet still waited in the pipe.

PS-5, software rewrites the new endpoint while the token waits (``FAULT`` 5).
Stage S's new path on endpoint 1, write COMMIT, and rewrite endpoint 1 before
commit_busy clears. This breaks the software rule rather than the hardware.
The bench's driver must never do it, and the bench should flag a rewrite of an
endpoint named by a busy commit.

PS-6, AXI reset drops a waiting token (``FAULT`` 6). Send two downlink packets
of S and one of T, stage, and write COMMIT while hdr_out_ready is low and the
tags are held. Assert axi_aresetn while the token waits in the top. Release
hdr_out_ready. The token must still be dispatched, the end marker must leave
and commit_busy must clear.

PS-7, end marker with the new TEID (hand-edited copy). Stage, write COMMIT and
let the end marker leave. It must carry the old remote TEID and endpoint 0.

Context pipe
^^^^^^^^^^^^

Cycles count from the first command's issue. H is a header, R a configuration
read, W0 and W1 configuration writes of word 0 and word 1, and A and B the two
sessions, which share one bank pair of one pipe. The fault runs' traces vary
and are often longer than these cases. Each case was run on a copy of the model
driven by the case alone, which passes without the fault and fails with it.

CP-1, oldest match forwarded (``FAULT`` 1). W0 A at cycle 0, H A at 2, H A at 4.
The header at 4 must start from the tokens that the header at 2 left and write
back an empty bucket. With the oldest match it took the written bucket and
wrote back one token. Its sequence number is 1 either way, because the header
at 2 is the only match for word 1.

CP-2, stale last-update time (``FAULT`` 2, the case of finding DR-2). H B at
cycles 0, 2 and 4. The third header must be red: the second left no tokens and
its elapsed time is two cycles. With the time read from the memory, which the
first header writes back only at cycle 7, its elapsed time was four cycles and
it was green.

CP-3, dependent stage of three cycles (``FAULT`` 3). W0 A at cycle 0, H A at 2
and H A at 4. Each header's dependent stage starts four cycles after its issue
and needs the words of the command two cycles ahead, which are registered as
that command's dependent stage ends. With a dependent stage of three cycles
they are not ready.

CP-4, no write-back stall (``FAULT`` 4). W0 B at cycle 0 and H A offered at 7.
The header must issue at 8, since the write-back of cycle 7 holds the bank pair.

CP-5, configuration read without the compare (``FAULT`` 5). H B at cycle 0 and
R B at 2. The read must return the header's update (one token, counter 1,
sequence number 1), not the memory contents.

CP-6, oldest match for a configuration write (``FAULT`` 1). H A at cycles 0
and 2, W0 A at 4. The write-back of the write must carry counter 2 and sequence
number 2 from the header at 2, not counter 1 and sequence number 1 from the
header at 0.

CP-7, word 1 from the word 0 match (``FAULT`` 6). H A at cycle 0, W1 A at 2, H
A at 4. The header at 4 takes word 0 from the header at 0 and word 1 from the
write, and must carry sequence number 0. With word 1 taken from the word 0
match it got the first header's counters and sequence number 1.

The refresh cases belong to the run ``+test=refresh`` of ``make bench-idle``,
whose responder may reach inside the design. It holds off every other refresh
of the pipe, makes the refresh of the session named fall due in the cycle
named, and reports the issues of A and B and the cycles in which the refresh
probed, read again, wrote and ended. A restart shows as the probe after it.
Cycles count from the first
event of the case. A session is stale when a word 0 write has set its
last-update time more than 2^31 units behind the time of the case, and fresh
otherwise. Both sessions' words are read once the pipe is idle and must equal
the reference, which ages a stale session's word 0 only where the case says the
refresh writes. The model's copies for these cases have a time range of 32
cycles, so that a stale session stays stale through a chain of restarts. The
steps of CP-9, CP-10 and CP-15 to CP-18 were also checked once in a simulation
of the session pipe alone.

CP-8, refresh compare blind to stage 7 (``FAULT`` 8, and ``FAULT`` 7). A
stale, H A at cycle 0 and the refresh of A due at 6. The probe reads at 6,
and the header writes back at 7 while the refresh compares, so the refresh
must end at 8 with no write. With the fault it read A's word 0 again at 9,
by then the header's update, and wrote it at 10 with the last-update time
moved on by 2^31 units. The next header of A would have been refilled for
about 2^31 units.

CP-9, refresh blind to headers in flight (``FAULT`` 7). A stale, H A at
cycle 0 and the refresh of A due at 1. The probe reads at 1, and the refresh
must end at 3 because the header is in flight. With the fault it read again
at 4 and wrote at 5 while the header was in flight. The header's write-back
at 7 then replaced the word, so only the responder's report shows the write.

CP-10, no end on a header in stage 1 (``FAULT`` 9). A stale and the pipe
empty. The refresh of A falls due at cycle 0 and probes at 0, and H A issues
at 2, in the cycle in which the refresh decides, which it passes because
stage 1 is empty. The refresh must end at 3 with no write. With the fault it
read again at 3 and wrote at 4 while the header was in flight. Had the pair
stayed busy until after the header's write-back at 9, the refresh would have
aged the header's update.

CP-11, refresh blind to a write-back (``FAULT`` 10). Two rounds. In the
first, H B issues at cycle 0 and the refresh of A, fresh, falls due at 7.
B's write-back holds the pair at 7, so the probe must read at 8 and the
refresh end at 10. In the second, A is stale, H B issues at 0 and again at 8,
and the refresh of A falls due at 3. It probes at 3 and reads again at 6, B's
write-back holds the pair at 7 and B's second header at 8, so it must read
again at 9 and write at 10. With the fault the refresh took bank 0 at 7 in
both rounds.

CP-12, refresh blind to the issue (``FAULT`` 11). The refresh of A, fresh,
and H B both at cycle 0, with A and B holding different token counts. The
header issues at 0, so the probe must read at 1 and the refresh end at 3.
With the fault both read bank 0 at 0. B's header must be metered from B's
own word 0.

CP-13, refresh writes from a stale memory output (``FAULT`` 13). The second
round of CP-11, with A and B holding different token counts. With the fault
the refresh kept the word read at 6 through the busy cycle at 7, and B's
header at 8 replaced the memory output with B's word 0, which the refresh
wrote into A's at 9, aged. A's word 0 must read back as A's own, aged.

CP-14, refresh writes word 1 too (``FAULT`` 12). A stale, with counter 1 and
sequence number 1 left by an earlier header, and the pipe empty. The refresh
of A falls due at cycle 0, probes at 0, reads again at 3 and writes at 4.
Word 0 must read back with the last-update time moved on by 2^31 units and
the buckets refilled for them, and word 1 unchanged. With the fault word 1
took bits of the aged word 0.

CP-15, restart taken for an end (``FAULT`` 14). A stale and the pipe empty.
The refresh of A falls due at cycle 0 and probes at 0, and W1 A issues at 1.
The refresh must restart at 2, probe again at 3 and 6 and restart at 5 and 8
while the write is in flight, probe at 9 after the write-back at 8, read
again at 12 and write at 13. Word 0 must read back aged and word 1 as
written. With the fault the refresh ended at 2 with no write, and A stayed
stale until its next turn.

CP-16, no restart after the decision (``FAULT`` 15). A stale and the pipe
empty. The refresh of A falls due at cycle 0, probes at 0 and passes its
decision at 2, the cycle in which W1 A issues. The refresh must restart at 3,
probe again at 4 and 7 and restart at 6 and 9, probe at 10, read again at 13
and write at 14. Word 0 must read back aged. With the fault it read again at
3 and wrote at 4 while the write was in flight, and the write-back at 9 put
back the word 0 that the write had read at 2, so word 0 read back unaged.

CP-17, configuration read taken for a header (``FAULT`` 16, and ``FAULT``
18). A stale and the pipe empty. The refresh of A falls due at cycle 0 and
probes at 0, and R A issues at 1. The read must not affect the refresh, which
reads again at 3 and writes at 4 while the read is still in flight. The read
returns the context as it was before the write, and word 0 must read back
aged afterwards. With ``FAULT`` 16 the refresh ended at 2 with no write. With
``FAULT`` 18 the read restarted it at 2, 5 and 8, and it wrote only at 13.

CP-18, restart blind to a write-back after the probe (``FAULT`` 17, and
``FAULT`` 8). A stale. W0 A issues at cycle 0 and writes a fresh word, and
the refresh of A falls due at 6 and probes at 6, a cycle before the
write-back at 7. The compare at 7 finds the write in stage 7, so the refresh
must restart at 8, probe again at 9 and end at 11 with no write, because the
written word is fresh. Word 0 must read back as written. With the fault the
decision at 8 found nothing in stages 1 to 7 and went on with the probe's
stale word. The refresh read again at 9 and wrote at 10 the written word with
its last-update time moved on by 2^31 units.
