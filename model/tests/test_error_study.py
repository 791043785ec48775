import error_study


def test_base_error_stays_within_the_stated_bound():
    rows = {(name, epsilon): (worst, mean) for name, epsilon, worst, mean in error_study.study()}
    assert max(worst for worst, _ in rows.values()) < 72
    for epsilon in error_study.EPSILONS:
        assert rows[("black (code 64)", epsilon)] == (0.0, 0.0)
        assert rows[("dark gradient 64 to 128", epsilon)][0] < 1
        # flat white is off by the b coding alone: 16271 codes as 16256
        assert rows[("peak white (code 940)", epsilon)][0] == 15.0
