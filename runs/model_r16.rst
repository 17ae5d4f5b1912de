Protocol models on release 1.6 (model_r16)
==========================================

Release 1.6 counts a due acquire in the ready bits (specification, "An
acquire's wait"). The pipeline model still had release 1.5's ready rule, and no
property said that a due acquire is ever sent (design review, "Release 1.6
review", R16-7). We ran ``make -C formal model`` on commit bfff415 as it was,
changed the pipeline model and its variants, and ran it again. rumur
2025.02.02 was installed from its Debian package for these runs, and both used
four threads and the 300 s limit on a machine shared with other runs (load
average 11 to 19 on 15 cores).

Cause
-----

Two things kept the model from showing the starvation that the tile testbench
found on release 1.5. The ready rule had no term for a waiting acquire, and the
model sent an acquire on the request path, in a cycle that the input register
left free, with two free entries after the edge (three while a ready bit was
out). The RTL sends it on the sync port beside a load or store and asks for
three entries and four slots before the edge, four and six while a ready bit is
out. With the model's old acquire rule, release 1.5's ready rule let at most
three loads or stores pass an acquire (a trial copy with the old rule and the
new count passed with a bound of three, 303,600 states, and failed with two).

Change
------

The acquire now leaves through the sync port with the RTL's room, in a cycle
without a grant, into the highest free entry. The ready rule counts one entry
and one slot more while an acquire that was due before the edge is unsent
(``ACQUIRE_COUNTED``). A ghost count per thread records the loads and stores
issued while its acquire is due and unsent, and the invariant "a due acquire is
passed by at most two loads or stores" bounds it. A cover shows that two are
reached. The new variant ``pipeline_ready_acquire`` sets ``ACQUIRE_COUNTED`` to
false, which is release 1.5's rule.

Results
-------

======================  ==========================  ==========================  ======
model or variant        before (as committed)       after                       steps
======================  ==========================  ==========================  ======
ni_messages             pass, 4,551,984 states,     pass, 4,551,984 states,
                        181 s                       170 s
ni_pipeline             pass, 299,013 states, 23 s  pass, 242,210 states, 22 s
messages_turn           fails as expected, 1 s      fails as expected, 0 s      5, 8
messages_two_credits    fails as expected, 0 s      fails as expected, 0 s      4, 4
messages_owner          fails as expected, 1 s      fails as expected, 0 s      15, 18
messages_release        fails as expected, 0 s      fails as expected, 0 s      5, 3
messages_handler        fails as expected, 255 s    fails as expected, 277 s    57, 51
pipeline_hold           fails as expected, 0 s      fails as expected, 0 s      4, 4
pipeline_ready_slots    fails as expected, 0 s      fails as expected, 1 s      6, 6
pipeline_ready_entries  fails as expected, 0 s      fails as expected, 0 s      8, 7
pipeline_ready_acquire  not present                 fails as expected, 0 s      10
======================  ==========================  ==========================  ======

The seconds are rumur's own figures, and the steps are the trace lengths before
and after, which change from run to run because the search is threaded. The
whole target took 10 min 30 s before and 10 min 49 s after. The last lines of
the second run::

  242210 states, 670171 rules fired in 22s.
  ni_pipeline: pass in 22 s
  pipeline_ready_acquire: fails as expected (a due acquire is passed by at most two loads or stores), 10 steps
  model: 2 models passed, 9 variants failed as expected

What was found
--------------

With release 1.5's rule the acquire starves at the model's size. In the
variant's trace thread 1's acquire is parked at edge 4 with no release
outstanding, thread 0's loads are taken while three entries are free after
each edge, and the acquire, which needs four with a ready bit out, does not
get them. Trial copies with bounds of three, six and twelve failed too, after
13, 21 and 41 edges, so the count grows with the length of the run.

With the waiting acquire counted the model passes, and the bound of two is
exact. A trial copy with a bound of one failed after seven edges. The loads
taken at the edge that parks the acquire and at the next one, before the ready
bits count it, issue ahead of it. This agrees with the specification's two
loads let in before the acquire is counted.

Not checked
-----------

The model bounds the wait in requests, not in cycles, because its responses
and corner may stall without limit. The bound of ``L + 16`` cycles stays
reasoned and simulated. The model's replay rule keeps no room for a waiting
acquire, unlike the RTL's. The variant's counterexample was not written as a
case in ``tests/cases/``. ``messages_handler`` took 277 s of its 300 s limit
in the second run, so a busier machine can time it out.
