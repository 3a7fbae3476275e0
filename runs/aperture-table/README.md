# Turn-On Samples of the Full Scan Table

## 1. Result

Every stored turn-on sample of the 1,024-event table of the corner tile matches the turn-on law of the
specification (Dynamic Receive Aperture, Turn-on law) at F-number 2.0. The 262,144 element-beam fields
were each compared with the law evaluated in floating point at all 2,048 samples of the line, and none
differs. The turn-on samples lie between 163 and 439, so no field is clipped to 0 or to 2,048 on this
tile.

The run was made from the repository root on commit acb8de3 with the command below. It rebuilds the table
with scangen.py on four processes (about 52 s) and then checks it (16 s), so it runs in make results and
not in make test.

```
make aperture-check
```

The report reads:

```
probe        32x32 elements, pitch 0.1925 mm, tile (0, 0), F-number 2.0
events       1024, 262144 element-beam turn-on samples checked against 536870912 law samples
turn-on      163 to 439, 0 clipped to 0 or 2048
closest tie  9.74e-07 samples between 4 F rho and a whole sample
ECC          0 block 3 words with errors
misses       0
depth           samples        enabled    element-beam     share   min r/(2 rho)
band            0.. 127              0 of  33,554,432    0.00 %          -
band          128.. 255        507,828 of  33,554,432    1.51 %     2.0000
band          256.. 383     16,194,388 of  33,554,432   48.26 %     2.0000
band          384.. 511     32,990,090 of  33,554,432   98.32 %     2.0000
band          512.. 639     33,554,432 of  33,554,432  100.00 %     2.3357
band          640.. 767     33,554,432 of  33,554,432  100.00 %     2.9197
...
band         1920..2047     33,554,432 of  33,554,432  100.00 %     8.7590
time         16 s
PASS
```

## 2. Method

The scan generator computes T = ceil(4 F rho) from the distance rho between element and beam axis,
taken as sqrt(|p|^2 - (p . u)^2). The check reads block 3 back from sdram.hex, decodes it through the ECC, and
evaluates the law again from the focal points r(n) u of the delay law, with the distance taken as the
length of p - (p . u) u. An element-beam passes when its field equals the first sample that meets
rho <= r(n) / (2F) and the samples from the field on are exactly the samples that meet it. The closest
tie line shows how near any 4 F rho comes to a whole sample, so the two ways of computing rho cannot
round to different samples.

The last column is the smallest r(n) / (2 rho) over the enabled element-beam samples of the band, the
F-number of the outermost element in use. It stays at 2.0000 while the aperture grows (samples 128 to
511) and rises once the whole tile is on. Before sample 163 no element of the corner tile is inside the
aperture of any beam.

## 3. Release 1.0 and release 2 tables

The table below compares block 3 of the same table before and after the change.

| Table | Block 3 | Turn-on samples | Enabled at samples 256 to 383 |
|---|---|---|---|
| release 1.0 (commit c8d5fc0) | zero | 0 for every element and beam | 100 % |
| release 2 (commit acb8de3) | law at F-number 2.0 | 163 to 439 | 48.26 % |

## 4. Planted miss

make aperture-check-plant (CI) builds the first 64 events, moves the stored turn-on sample of event 37,
element 17, beam 2 one sample late and re-encodes its word, so the ECC does not flag it. The check must
exit with an error, name that sample and count one miss. It did:

```
planted      event 37 element 17 beam 2 one sample late
miss         event 37 element 17 beam 2 stored 315 law 314
misses       1
FAIL
```

## 5. Not checked

Only the corner tile at F-number 2.0 was run over the full table. The clip to 0 and to 2,048 does not
occur on it and is covered by the model tests only (tests/test_model_aperture.py). The RTL does not yet
read block 3, so no turn-on sample has been seen in a top-level run.
