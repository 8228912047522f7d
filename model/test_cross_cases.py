"""Directed cases of the odd band cells' cross compares"""

import make_cross_cases


def test_cross_case_files(tmp_path):
    cases = make_cross_cases.write_cases(tmp_path)
    committed = make_cross_cases.CASES_DIR
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
    assert make_cross_cases.check_reach(cases, make_cross_cases.FAULTS) == 0


def test_row_without_tie_is_reported():
    assert make_cross_cases.self_test()
