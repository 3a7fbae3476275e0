# ============================================================================
# test_model_package.py : model codes against the shared SystemVerilog package
# ============================================================================
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ecc, frame  # noqa: E402

BUILD = os.path.join(ROOT, "build", "model", "package_check")


def vectors():
    rng = random.Random(13)
    words = [0, (1 << 64) - 1] + [rng.getrandbits(64) for _ in range(300)]
    decodes = []
    for data in words[:40]:
        stored = ecc.encode(data)
        decodes.append(stored)
        for _ in range(8):
            decodes.append(stored ^ (1 << rng.randrange(72)))
            first, second = rng.sample(range(72), 2)
            decodes.append(stored ^ (1 << first) ^ (1 << second))
    frames = [rng.getrandbits(82) for _ in range(300)]
    return words, decodes, frames


CHECKER = """module package_check;
  import bf_pkg::*;
  string       path;
  int          file;
  string       kind;
  logic [81:0] value;
  ecc_result_t result;
  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no vectors");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%s %h", kind, value) == 2) begin
      if (kind == "E") $display("E %h", ecc_encode(value[63:0]));
      else if (kind == "C") $display("C %h", frame_crc(value));
      else begin
        result = ecc_decode(value[71:0]);
        $display("D %h %0d %0d", result.data, result.corrected, result.uncorrectable);
      end
    end
    $finish;
  end
endmodule
"""


def run_package(words, decodes, frames):
    """Prints of bf_pkg::ecc_encode, ecc_decode and frame_crc from an Icarus run."""
    os.makedirs(BUILD, exist_ok=True)
    source = os.path.join(BUILD, "package_check.sv")
    with open(source, "w") as f:
        f.write(CHECKER)
    stimulus = os.path.join(BUILD, "vectors.txt")
    with open(stimulus, "w") as f:
        f.writelines(f"E {w:x}\n" for w in words)
        f.writelines(f"D {s:x}\n" for s in decodes)
        f.writelines(f"C {b:x}\n" for b in frames)
    binary = os.path.join(BUILD, "package_check.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, os.path.join(ROOT, "rtl", "pkg", "bf_pkg.sv"), source],
                   check=True, capture_output=True)
    result = subprocess.run(["vvp", "-n", binary, f"+vectors={stimulus}"], check=True, capture_output=True,
                            text=True)
    return [line.split() for line in result.stdout.splitlines() if line[:2] in ("E ", "D ", "C ")]


def expected(words, decodes, frames):
    out = [["E", f"{ecc.encode(w):018x}"] for w in words]
    for stored in decodes:
        data, corrected, uncorrectable = ecc.decode(stored)
        out.append(["D", f"{data:016x}", str(int(corrected)), str(int(uncorrectable))])
    out += [["C", f"{frame.crc8(bits):02x}"] for bits in frames]
    return out


def test_model_matches_package():
    words, decodes, frames = vectors()
    printed = run_package(words, decodes, frames)
    assert len(printed) == len(words) + len(decodes) + len(frames)
    assert printed == expected(words, decodes, frames)

    # the comparison notices one flipped check bit
    wrong = expected(words, decodes, frames)
    wrong[3] = ["E", f"{ecc.encode(words[3]) ^ (1 << 65):018x}"]
    assert printed != wrong
