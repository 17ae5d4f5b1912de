amethyst_ni: the locked top bench's reset test stops on a held ejection port
============================================================================

On the release 1.6 RTL the top bench's run ``+test=reset`` failed in sign-off's
bench check (run ``release16_trial_b``), and with it the coverage and mutants
checks, which run it first::

    FAIL  bench        14 of 15 items passed, 612 s
            fail run/test=reset: BENCH FAIL cycle 4607: traffic did not drain
    ...
      port 0: credits inj 6/6 ej 6/6, queued 0/124, owed 0/0

Port 0 held 124 responses for the block with all its credits free, and the
tiles on port 0 waited for them.

Cause
-----

``test_reset`` runs four rounds of resets in traffic with ``ej_hold_percent``
at 5 and sets it back to 0 afterwards. ``drive_ejection`` draws ``ej_hold[p]``
only while the percentage is above 0 and skips a port whose flag is set::

    if (ej_hold_percent > 0) ej_hold[p] = $urandom_range(99) < ej_hold_percent;
    if (ej_hold[p]) continue;

A port whose last draw set the flag therefore never delivers again, about one
run in ten. A copy of the bench that prints the flags at the failure showed
``ej_hold[0] = 1`` with the percentage at 0. The release 1.6 RTL changes the
tile's timing, which changes the bench's random draws; release 1.5's RTL drew
a clear flag in the same run.

Check
-----

``make bench-hold`` runs ``+test=reset`` in the simulator on ``rtl/`` twice:
with the locked bench, which must stop with "traffic did not drain", and with
a copy that clears the flags (``ej_hold = '{default: 1'b0};``) after each of
the bench's two lines that set the percentage back to 0, which must pass. The
copy keeps the bench's draws and the tests that set ``ej_hold`` themselves. A
first copy drew the flag as ``ej_hold_percent > 0 && $urandom_range(99) <
ej_hold_percent`` in every cycle; it passed the reset run but cleared the
flags that the credits and registers tests set on purpose, and failed those
runs in ``make bench-hold-checks``::

    locked: BENCH FAIL cycle 4697: traffic did not drain
    copy: test reset: 1981 cycles, 2710 requests taken, 2445 sent, 1979 core responses, 6 resets
    bench-hold: the copy passes +test=reset
    bench-hold: the locked bench stops with traffic that did not drain

``make bench-hold-checks`` runs sign-off's lock, design, bench, coverage and
mutants checks of the top with the copy in place of the locked bench
(``signoff/amethyst_ni_standin.toml``), for their figures. They stand beside
the release's own checks, which stay failed and listed in ``signoff/pending``.
The bench is a locked file, so the mend is for its owner.
