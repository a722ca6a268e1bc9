Reference model
===============

The reference model, ``model/rpu_model.py``, computes every output record of
Giraffa-RPU bit for bit from the contents of the pose, landmark and observation
stores. It follows the arithmetic of the specification (``spec.rst``, sections
Arithmetic, Reciprocal and Block exponent) product by product, with the same shift,
rounding and saturation at each step, so the RTL must match it exactly. It uses plain
Python 3.11 integers and the standard library only.

The testbench vectors in ``tests/cases/`` are written from it by ``model/gen_cases.py``.

What it computes
----------------

``record()`` decodes the observation entry, its landmark and the anchor and target pose
words, and then runs the levels of the product table in order:

* level 1 and 2: ``h_w``, ``d`` and ``(X, Y, Z)`` in Q7.16
* the reciprocal: Z clamp, ``lz``, ``m``, the seed ``r0``, ``e``, ``w`` and ``r``
* level 5: ``X'``, ``Y'``, ``u``, ``v`` and the residual
* levels 6 to 8: ``N``, ``N'``, ``dt`` and the 18 Jacobian entries in Q13.18
* the block shift ``sh``, the exponent ``E = sh + lz`` and the 16-bit mantissas

Every product goes through one routine that checks that its operands fit the 24-bit A
and 17-bit B inputs of the multiplier, forms the exact product, rounds it with
``rnd(P, s)`` and saturates it with ``sat(x, w)``. A saturation that changes a value is
logged by name (for example ``h_w0.t``, ``X'``, ``u``, ``res_x`` or ``mantissa``), and
the record's saturation flag is set when the log is not empty. The depth flag is set
when the signed ``Z`` is below 256. A record is a conflict when the anchor and target
IDs differ and have the same bit 0.

Where the specification leaves a detail open, the model reads it as follows:

* ``e`` is saturated to 24 bits like every product, although ``m r0`` never reaches it.
* ``X'`` for ``lz`` below 2 is rounded and then passed through the 24-bit saturation,
  which never changes it.
* ``J_t`` is the negated saturated product. The model raises an error if that product
  is ever -2^31, which the ranges of ``N'`` and ``rho`` rule out.
* A mantissa that rounds to 32,768 is held at 32,767 without setting the saturation
  flag, as the specification states.

Library interface
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Name
     - Use
   * - ``rnd(P, s)``, ``sat(x, w)``
     - rounding and saturation of the specification
   * - ``SHIFTS``, ``SEED_TABLE``
     - the shift of each row of the product table, and the 64 seeds
   * - ``point_terms``, ``rotate_to_target``, ``reciprocal``, ``project``,
       ``normal_rows``, ``scale_rows``, ``jacobians``, ``block_exponent``
     - one level each, with a ``SaturationLog`` and an optional shift table
   * - ``record(pose_table, landmark_table, obs_entry, obs_index, buffer)``
     - one record: every intermediate, ``fields``, ``beats`` (three 128-bit ints),
       ``saturation``, ``depth``, ``conflict`` and ``saturated_at``
   * - ``counters(records)``
     - RECORDS, CONFLICTS, SATURATED and DEPTH of a list of records
   * - ``pack_record``, ``unpack_record``, ``decode_record``
     - record beats from fields and back, and to reals (mantissa x 2^(E - 25))
   * - ``pose_word``, ``landmark_entry``, ``observation_entry`` and their ``unpack_*``
     - table words from fixed-point fields, and back
   * - ``encode_pose``, ``encode_landmark``, ``encode_observation``, ``to_fixed``
     - table words from real values, rounded and saturated
   * - ``header_beat``, ``pose_packet``, ``landmark_packet``, ``observation_packet``,
       ``parse_packet``
     - input packets as lists of ``(tdata, tlast)``, and back
   * - ``random_rotation``, ``axis_angle``, ``random_translation``,
       ``landmark_world``, ``camera_point``
     - float geometry for scenes
   * - ``make_scene(rng, ...)``
     - keyframes, landmarks and visible observations
   * - ``special_scene(rng, kind)``
     - one corner case: ``same_pose``, ``near``, ``behind``, ``wide`` or ``far``
   * - ``SCHEDULE_CYCLES``, ``LATENCY_CYCLES``, ``record_timeline``
     - the timeline of a run without back-pressure

The tables passed to ``record()`` can be dictionaries or lists indexed by pose and
landmark ID, holding the words as they are written to the stores.

``make_scene`` places the keyframes within 1.5 m of a random centre inside 10 m of the
origin, turned by up to 0.35 rad from a random orientation. Landmarks have bearings
within 1 and depths of 0.5 to 20 m (log-uniform) in their anchor frame. Each
observation picks a target that sees its landmark at least 0.2 m ahead and within 1.5
in normalized coordinates, or the anchor when none of 20 tries does, and adds Gaussian
noise of 0.001. All draws come from the ``random.Random`` passed in.

Timeline
--------

``SCHEDULE_CYCLES`` is 6 and ``LATENCY_CYCLES`` is 61, from the issue cycle (the
observation read) to the handshake of beat 2, with beats 0 and 1 at 59 and 60.
``record_timeline`` follows the measured figures of ``interface.rst``: a batch whose
start came first is runnable in T + 1 after its ``tlast`` handshake at T, and its first
record issues at T + 2 when no record is in flight. Later records follow every six
cycles, also across a batch boundary when the next batch was runnable in time.

A batch that becomes runnable after the previous batch's last issue, while records
are still in flight, issues at the first cycle after it became runnable that keeps the
six-cycle phase of the previous records, as the specification states, and at the cycle
after it became runnable once the pipeline is empty.

Checks
------

``model/test_rpu_model.py`` runs under pytest (``python3 -m pytest -q model``) or as a
plain script (``python3 model/test_rpu_model.py``), which prints the figures below and a
closing ``N passed, N failed`` line. ``--seed N`` changes the seed of the random scenes,
and ``--wrong-shift`` adds one to the shift of level 7 to show that the comparison fails.

The main check builds 300 random scenes of six poses and eight observations (2,400
records) and decodes each record from its beats. It compares them with a
double-precision computation from the same quantized inputs, once by the formulas of
the specification and once by central differences (step 1e-6) of the plain projection
``p_c = R_t^T (R_a h_a / rho + t_a - t_t)``. The differences perturb the target pose by
``exp(xi) T_wt`` and the anchor pose alike, so they also confirm that the anchor block is
the negated target block. No ordinary record may saturate or set the depth flag.

The residual must stay within ``1.5 + 7.6e-5 (1 + max(|u|, |v|)) / Z`` LSB of Q2.13,
because each of X, Y and Z carries at most 7.6e-5 from the roundings of levels 1 and 2.
The Jacobian error, taken over the 18 entries and divided by the largest entry of the
record, must stay within 4e-4.

Other checks cover the seed table (64 entries from 32,897 to 65,028, each equal to the
rounded reciprocal of its interval's midpoint in exact fractions), the reciprocal for
every one of the 2^22 mantissas, the Z clamp, rounding ties, the mantissa carry, record
packing both ways on 500 random field sets, the packet layouts, the table words, the
special scenes and their flags, the conflict decision and the timeline.

Results
-------

Figures of the committed seed, and the worst over seeds 1 to 6:

=====================================================  ===========  ===============
Figure                                                 Seed 7151    Worst, seeds 1-6
=====================================================  ===========  ===============
Residual error, worst                                  1.09 LSB     1.73 LSB
Residual error against its bound                       0.40         0.45
Jacobian error / largest entry, against formulas       2.45e-4      2.78e-4
Jacobian error / largest entry, against differences    2.45e-4      2.78e-4
Entry error, entries above 1/16 of the largest         2.1e-3       2.9e-3
Formulas against differences (float only)              5.8e-10      1.3e-9
Anchor block against the negated target block          1.3e-9       3.5e-9
Records with a mantissa carry (clamped, not flagged)   2 of 2,400   4 of 2,400
Records flagged otherwise                              0            0
=====================================================  ===========  ===============

With ``--wrong-shift`` the Jacobian error is 0.50 of the largest entry, the main check
fails and the script exits with 1.

Accuracy of the formats
-----------------------

The following limits were measured by the checks above. None of them breaks an ordinary
scene, but they bound what the unit can be used for.

* The Newton step gives ``r`` to 6.76e-5 (13.9 bits) in the worst case, at ``m`` near 0.508,
  not the 16 bits given in the specification. The seed is good to about 7 bits at the
  low end of the range of ``m``. The error always makes ``r`` too small, so ``u`` and ``v``
  lean toward zero by up to 0.83 LSB at 1.5 in normalized coordinates. The largest
  ``r`` is 65,532, so it never saturates.
* ``h`` is Q7.16, so Z has an absolute resolution of 2^-16, and Z is the ratio of the
  target depth to the anchor depth. When the target is much nearer the point than the
  anchor, the residual and the Jacobian lose precision. Each ratio uses 100 points at
  20 m from the anchor:

  =====  ===================  ====================  ===================  ====================
  Z      Residual, seed 7151  Residual, seeds 1-6   Jacobian, seed 7151  Jacobian, seeds 1-6
  =====  ===================  ====================  ===================  ====================
  1      1.07 LSB             1.11 LSB              1.3e-4               1.4e-4
  0.1    3.12 LSB             4.11 LSB              1.1e-3               3.0e-3
  0.025  11.9 LSB             16.3 LSB              7.5e-3               9.1e-3
  =====  ===================  ====================  ===================  ====================

* ``rho t`` is held in Q7.16, so ``h_w`` and ``d`` saturate when ``rho |t_i|`` of the anchor
  or the target reaches 128, that is for landmarks nearer than ``|t_i| / 128`` to their
  anchor. With the keyframe centre drawn within 50 m of the origin on each axis, no
  record of 400 saturated, and within 200 m, 94 of 400 did.
* Level 8 multiplies ``N'``, which keeps 13 fraction bits, by ``h_w`` and by ``dt``. Where
  those terms are large and cancel to a small entry, the entry keeps their absolute
  error, so the error of ``J_r`` grows with ``rho |t_a|`` and that of ``J_p[k][2]`` with the
  baseline. The worst records of the random scenes have their largest error in these
  entries.
* The common exponent leaves small entries few bits. An entry at 1/16 of the largest has
  an error up to 2.9e-3 of its own value.
* A mantissa carry happens in about one ordinary record in 1,400 (12 of 16,800 over
  seeds 7151 and 1 to 6). The mantissa is then half an LSB low. It does not set the
  saturation flag, so SATURATED counts only range faults.
