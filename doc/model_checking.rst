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

The pipe refreshes its sessions in idle slots. In the model a refresh of
either session can be tried in any cycle in which no command waits or is
offered. It issues under the same slot rules as a command and only into an
empty pipe, with no operation in stages 2 to 6, and a refresh that cannot
issue leaves the slot idle. A refresh reads both words from the memory, which
then holds every older update, and is never a match for later operations. A
younger operation of the session therefore reads the words from before the
refresh and overwrites the refresh's write-back with its own. The pipe writes
back only a session whose last update lies 2^31 time units or more back, with
the refill and last-update time that a header taking no tokens would leave.
No later outcome changes, so the model lets each refresh either write back
the words it read or write nothing, and the reference leaves the context as
it is.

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
command kinds, a refresh of either session that writes back or not, and runs
of up to five operations from the reset contents, refreshes included. The two
sessions are a scalarset, so the checker keeps one of every two states that
differ only by swapping them.

Checks:

* Data. Each header's color and sequence number, each configuration read and
  each write-back, a refresh's included, equal the reference. The memory of a
  session with no write-back in flight equals the reference (an invariant), so
  a write-back that undoes an update is caught even where nothing reads the
  session again.
* Order. Write-backs come in issue order.
* Ownership. Each bank of the pair has at most one access in a cycle.
* Timing. Forwarded words are present when the dependent stage starts.
* Deadlock freedom. From every state a waiting command can issue (a liveness
  property).

The figures are from the runs of ``make model`` and ``make model-faults`` made
with this version of the model on the development machine (15 cores, the
checker at four threads). The passing run explored 16,817,752 states in 111 s,
68 s of them for the search and the rest for the liveness proof, and the whole
target took 120 s. Each of the nine faults was caught within 199,719 states
and 1 s, and the whole fault target took 56 s. The number of states before a
fault is caught varies between runs, and in another run fault 7 took
2,342,104 states and 8 s.

A run is bounded to five operations, and a refresh counts as one, so the runs
without a refresh are the five-command runs of the model before the refresh.
Before the refresh, six commands took the checker through 58 million states in
229 s, and it was still proving the liveness property when it was stopped at
300 s. Five commands and one refresh on top took 60,482,320 states and 471 s.
With refreshes outside the bound the search had passed 85 million states when
it was stopped at 600 s. Four operations fill the pipe, so every overlap of
operations in flight, refreshes among them, is covered, but context values are
only those reachable by five operations from reset.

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
#. A refresh issues only into an empty pipe, with no operation in stages 2
   to 6. It takes no forwarded words and is not a match for later
   operations. It writes back nothing, or words that no outcome tells from
   the ones it read.
#. A word 1 write that issues after a refresh of its session, and before the
   refresh writes back, writes back the word 0 it read and so undoes the
   refresh's update. The update changes no outcome, and the session, still
   behind, is refreshed again on its next turn.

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
* End markers. They take an issue slot and neither read nor write the
  context, so idle cycles stand for them.
* The refresh timer, the turn order, the test for 2^31 idle units and the
  change to word 0. A refresh of either session may be tried in any free
  cycle, which covers the turn order, whether it writes back is left open,
  and the change is taken as an identity. A refresh that goes ahead of a
  waiting header, or has waited 65,536 cycles and holds the headers back
  until the pipe drains, leaves the pipe as a later offer of those headers
  would. That a refresh gives no result, no done signal and no QoS entry is
  not checked.
* The compare at a refresh's issue. The pipe gives a refresh the match flags
  of the compare made for the queue head or a command, which are clear
  because stages 2 to 6 are empty. The model takes the memory's words.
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

The refresh cases are the run ``+test=refresh`` of ``make bench-idle``, whose
responder may reach inside the design. It holds the refresh timer of A's pipe
at 0, and one cycle ahead of the cycle named it sets the timer to 63 and the
refresh index to A's. From the cycle named on, the refresh of A is due and
the timer is left alone until the refresh issues. The responder reports the
issues of A, the cycle in which the refresh issued and whether it wrote back.
A case fails if the refresh was not tried in its cycle, that is, if the slot
was taken there or the refresh gave way to a header or command. No session
of the cases is idle for 2^31 time units, so every refresh must write nothing.
The configuration read is made once the pipe is idle. It finds what a read in
the cycle named would, because in between only refreshes, which write
nothing, reach A.

CP-8, refresh over a word 1 write (``FAULT`` 7). H A at cycle 0, W1 A at 2, the
refresh of A tried at 8 and R A at 16. At 8 the header has written back and
only the write is in flight, so the refresh must wait and issue at 10, after
the write's write-back of cycle 9. With the fault it issued at 8, read counter
1 and sequence number 1, and wrote them back at 15 over the write's zeros.
The read at 16 must return counter 0 and sequence number 0. The write reaches
the pipe on clk_axi, so the bench sends the header one cycle later in each
round until the write issues two cycles behind it.

CP-9, refresh over a header and as a match (``FAULT`` 8). H A at cycle 0, the
refresh of A tried at 2 and H A at 4. The refresh must wait, let the second
header go first and issue at 12, once both headers have written back. With
the fault it issued at 2, read the reset contents and wrote them back at 9
over the first header's update. Where it wrote nothing, the header at 4 took
its words and carried sequence number 0 instead of 1. Note that a refresh
that is a match but issues only into an empty pipe passes the model, because
its words are then the memory's.

CP-10, empty test short of stage 6 (``FAULT`` 9). H A at cycle 0, the refresh
of A tried at 6 and R A at 14. The header is in stage 6 at 6 and writes back
at 7, so the refresh must issue at 8. With the fault it issued at 6, read the
reset contents and wrote them back at 13. The read at 14 must return one
token, counter 1 and sequence number 1.
