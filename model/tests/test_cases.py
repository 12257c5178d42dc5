import filecmp

import gen_cases


def compare(generated, level):
    committed = gen_cases.CASES / level
    folders = sorted(p.name for p in (generated / level).iterdir())
    assert folders == sorted(p.name for p in committed.iterdir() if p.is_dir())
    for name in folders:
        files = sorted(p.name for p in (generated / level / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(
            generated / level / name, committed / name, files, shallow=False)
        assert not mismatch and not errors, f"{level}/{name}: {mismatch + errors} out of date"


def test_partition_cases_match_the_model(tmp_path):
    summary = gen_cases.partition_cases(tmp_path)
    compare(tmp_path, "ldpc_dec")
    statuses = {name: lines for name, _, lines, _ in summary}
    assert set(statuses["max_iter"]) == {0x08}
    assert 0x08 in statuses["converge"] and len(set(statuses["converge"])) >= 4
    assert {0x04, 0x13, 0x14} <= set(statuses["limit4"])
    assert set(statuses["limit1"]) == {0x01, 0x11}
    assert statuses["syndrome"] == [0x10 | k for k, _, _ in gen_cases.PARTITION_FIRST_ZERO]


def test_top_cases_match_the_model(tmp_path):
    summary = gen_cases.top_cases(tmp_path)
    compare(tmp_path, "bukoba_rx")
    for name, _, deliveries, correct, fe, _ in summary:
        complete = [d for d in deliveries if not d.truncated]
        if name == "workload":
            assert len(deliveries) >= 40
            assert {d.result.status for d in complete} == {0x08}
        else:
            assert correct == len(complete)
            assert all(d.result.converged for d in complete)
        if name == "truncate":
            assert [d.truncated for d in deliveries] == [False, True, False, True, False, False]
        if name == "syndrome":
            assert [d.result.status for d in deliveries] == [0x10 | k for k, _, _ in gen_cases.TOP_FIRST_ZERO]
        if name == "saturate":
            assert min(fe.position_saturated + fe.polarity_saturated) > 100
            assert fe.phase_wrapped
