# ============================================================================
# test_cases.py
# Committed case files against a fresh generation
# ============================================================================

import tempfile
from pathlib import Path

from model import LochesIrc
from model.arith import to_unsigned
from model.gen_cases import CASES, HEADER, generate, read_case, read_words, symbol_word

CASES_FOLDER = Path(__file__).resolve().parents[1] / "cases"
FILES        = ("br0.mem", "br1.mem", "cmd.mem", "sym.mem", "error.mem", "weights.mem", "meta.mem")


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        generate(Path(folder))
        fresh = sorted(path.name for path in Path(folder).iterdir())
        assert fresh == sorted(path.name for path in CASES_FOLDER.iterdir() if path.is_dir())
        for name in fresh:
            for file in FILES:
                generated = (Path(folder) / name / file).read_text()
                committed = (CASES_FOLDER / name / file).read_text()
                assert generated == committed, f"{name}/{file} differs from the generator"


def test_case_files_follow_format():
    widths = {"br0.mem": 7, "br1.mem": 7, "cmd.mem": 14, "sym.mem": 8, "error.mem": 8, "weights.mem": 8,
              "meta.mem": 8}
    for case in CASES_FOLDER.iterdir():
        lines = {file: (case / file).read_text().splitlines() for file in FILES}
        for file, content in lines.items():
            assert content[0] == HEADER
            assert all(len(line) == widths[file] for line in content[1:])

        meta = [int(word, 16) for word in lines["meta.mem"][1:]]
        assert len(meta) == 5
        assert len(lines["br0.mem"]) - 1 == meta[0] == len(lines["br1.mem"]) - 1
        assert len(lines["sym.mem"]) - 1 == meta[1] == meta[0] // 2
        assert len(lines["error.mem"]) == len(lines["sym.mem"])
        assert len(lines["weights.mem"]) - 1 == 8 * meta[2]
        assert lines["cmd.mem"][-1] == "f" * 14
        assert meta[1] % 64 == 0
        assert len(CASES) * 2 == len(list(CASES_FOLDER.iterdir()))


def test_files_replay_through_model():
    for name, rotators in (("fullscale", 2), ("fullscale_r1", 1)):
        folder = CASES_FOLDER / name
        result = LochesIrc(rotators).run(*read_case(folder))
        assert [symbol_word(y) for y in result.symbols] == read_words(folder / "sym.mem")
        assert result.error_power == read_words(folder / "error.mem")
        weights = [to_unsigned(part, 32) for publication in result.publications
                   for w in publication.weights for part in w]
        assert weights == read_words(folder / "weights.mem")
        meta = read_words(folder / "meta.mem")
        assert meta[2:] == [len(result.publications), result.rows_absorbed, int(result.floor_hit)]
