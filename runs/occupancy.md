# Hashed table occupancy

We fill hashed regions in the bit-exact model until the first insertion fails. An insertion searches breadth first for the shortest chain of moves to a free bucket, so a failure means that no chain exists at all. Load is the number of labels placed over the buckets of both halves.

The study was run twice, once with the bucket hashes as the RTL computes them (seeded XOR network, the S-box on every nibble, then the MIX network) and once with the seeded XOR stage alone, which is the linear hash used before the S-box was added. The `--linear` switch selects the second form and reproduces the earlier figures exactly.

## Parameters

All runs use the defaults of `model/occupancy.py` unless a command says otherwise.

| Parameter | Value |
|---|---|
| Half sizes | 256, 4096 and 65536 words |
| Run seeds | 1 to 5, giving table seeds 0x2265b, 0xf4bea, 0x3ceb3, 0x3c6da and 0x9f767 |
| Move limit | none, or 8 where stated |
| Random plan | distinct labels drawn from the whole 20-bit space, 2 x half + 1 of them |
| Consecutive plan | labels 16, 17, 18 and so on |
| Low-bits plan | every label ending in 0x2A, 4096 labels in all |

The min, mean and max of the load are taken over the seeds whose run failed. A run that placed every label of its plan is counted in the last column and left out of the load figures.

## Commands

| Tag | Command | Wall time |
|---|---|---|
| A | `python3 model/occupancy.py` | 19 s |
| B | `python3 model/occupancy.py --linear` | 11 s |
| C | `python3 model/occupancy.py --max-moves 8 --plans random` | 8 s |
| D | `python3 model/occupancy.py --max-moves 8 --plans random --linear` | 4 s |
| E | `python3 model/occupancy.py --sizes 4096 65536 --plans random --seeds 1 2` | 12 s |
| F | `python3 model/occupancy.py --sizes 4096 65536 --plans random --seeds 3 4 5` | 14 s |
| G | `python3 model/occupancy.py --rank-survey 2000` | 1 s |

## Linear and S-box hashes

Load at first failure is given as min / mean / max over the five seeds, with the longest move chain seen in any run. The linear columns come from B and the S-box columns from A.

| Half (words) | Labels | Linear load | Linear chain | S-box load | S-box chain |
|---|---|---|---|---|---|
| 256 | random | 0.508 / 0.591 / 0.621 | 25 | 0.477 / 0.543 / 0.605 | 9 |
| 256 | consecutive | 0.719 / 0.819 / 0.969 | 2 | 0.547 / 0.592 / 0.629 | 23 |
| 256 | low bits | 0.375 / 0.700 / 1.000 | 1 | 0.471 / 0.554 / 0.602 | 20 |
| 4096 | random | 0.410 / 0.442 / 0.490 | 12 | 0.443 / 0.506 / 0.529 | 59 |
| 4096 | consecutive | 0.154 / 0.654 / 0.998 | 1 | 0.516 / 0.536 / 0.560 | 47 |
| 4096 | low bits | all placed in 5 of 5 | 0 | 0.464 / 0.484 / 0.499, all placed in 2 of 5 | 28 |
| 65536 | random | 0.162 / 0.212 / 0.248 | 4 | 0.499 / 0.525 / 0.545 | 104 |
| 65536 | consecutive | 0.375 / 0.556 / 0.750 | 1 | 0.531 / 0.547 / 0.565 | 73 |
| 65536 | low bits | all placed in 5 of 5 | 0 | all placed in 5 of 5 | 0 |

With the S-box, random labels fill a 2 x 65536 region to 52.5 % on average and 49.9 % in the worst seed, against 21.2 % and 16.2 % before. The whole SRAM of about one million words therefore holds about 520,000 random labels at the first failure instead of about 220,000. The load no longer falls as the region grows, and it sits near one half at every size, which is what two-choice hashing with one entry per bucket gives for random hashes.

The structured plans lose their lucky cases. With linear hashes, consecutive and low-bits labels mapped onto lines of buckets without collisions and some seeds placed almost every label. With the S-box they behave like random labels, and the spread between seeds shrinks from 0.154 to 0.998 down to 0.516 to 0.560 at half 4096. Note that the low-bits plan offers only 4096 labels, which is a load of exactly 0.5 at half 4096, so three seeds failing just below that is the expected outcome and not a defect of the plan.

The linear hashes split a region into independent sub-tables (cosets of ker(h0) + ker(h1)), and B prints their number: 1 of 2 x 256 at half 256, 16 of 2 x 256 at half 4096 and 4096 of 2 x 16 at half 65536. The unit test `test_coset_meets_only_its_block` builds one such coset of 256 labels at half 65536 and checks that the linear hashes send it to exactly 16 buckets in each half, and that the S-box hashes send it to 256 different bucket pairs.

## Move chains

Without the block structure, chains grow with the region. The longest chain at half 65536 is 104 moves with the S-box against 4 before. The words of a chain are not consecutive, so each one needs its own address load and data burst through the host port (144 SCK cycles, 14.4 us at 10 MHz), and the worst insertion seen takes about 1.5 ms.

| Half (words) | Linear, limit 8 (D) | S-box, limit 8 (C) | S-box, no limit (A) |
|---|---|---|---|
| 256 | 0.457 / 0.570 / 0.604 | 0.463 / 0.541 / 0.605 | 0.477 / 0.543 / 0.605 |
| 4096 | 0.408 / 0.426 / 0.449 | 0.370 / 0.440 / 0.479 | 0.443 / 0.506 / 0.529 |
| 65536 | 0.162 / 0.212 / 0.248 | 0.366 / 0.400 / 0.435 | 0.499 / 0.525 / 0.545 |

A limit of eight moves costs little with the linear hashes, whose chains were short anyway, but with the S-box it lowers the mean load at half 65536 from 0.525 to 0.400. The host driver in the model therefore searches without a limit.

## Seeds change the collisions

For 200 random labels in a half of 256 words under hash 0 (A), seed 0x2265b puts 82 label pairs into shared buckets and seed 0xf4bea puts 79 there, with no pair in common. A seed that only XORs a constant (0x5a) into the index keeps all 82 pairs, because it moves every bucket by the same amount. A new seed therefore clears a bad collision pattern, which a constant offset cannot. The linear hashes give 69 and 87 pairs, also with none in common (B).

## Rank of the seeded stage

The seeded stage uses the rows BASE ^ (seed & SEEDED), and only BASE is drawn to full rank. For seeds 0x2265b and 0xf4bea both seeded stages have rank 19, so every label shares all 20 hash bits of each hash with one other label, and the later stages cannot separate them. Among 2000 random seeds (G), only 202 gave rank 20 for both hashes, 1372 gave 19 as the lower rank, 412 gave 18 and 14 gave 17.

Runs E and F split the five seeds by rank. The evidence is weak with two and three seeds.

| Half (words) | Rank 19 seeds (E) | Rank 20 seeds (F) |
|---|---|---|
| 4096 | 0.527 / 0.528 / 0.529 | 0.443 / 0.492 / 0.521 |
| 65536 | 0.499 / 0.500 / 0.501 | 0.537 / 0.541 / 0.545 |

A paired label still has its own bucket in the other hash, so the table keeps working, but at half 65536 the two rank-19 seeds are the two lowest results. A host that rejects seeds with a rank below 20 in either hash avoids the question at no cost, because such seeds are easy to find.

## Not covered

- No run used table bases that wrap past the top of the SRAM.
- Deletions and re-insertions were not studied. Every run only inserts.
- Five seeds per row is a small sample, and the rank comparison rests on two and three seeds.
- The figures are for the model only. No RTL run measured occupancy.
