# Hashed table occupancy

We fill hashed regions in the bit-exact model until the first insertion fails. An insertion searches breadth first for the shortest chain of moves to a free bucket, so a failure means that no chain exists at all. Load is the number of labels placed over the buckets of both halves.

The study was run twice, once with the bucket hashes as the RTL computes them (seeded XOR network, the S-box on every nibble, then the MIX network) and once with the seeded XOR stage alone, which is the linear hash used before the S-box was added. The `--linear` switch selects the second form.

The figures below are for the seeded stage BASE x (I + N x diag(seed)), which has full rank for every seed, and were taken at commit 589d19b. The figures of the earlier seeded stage, in which SEEDED was a second random matrix and most seeds lost rank, are kept in the before columns. They come from the same commands at commit bd28ce3.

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
| A | `python3 model/occupancy.py` | 14 s |
| B | `python3 model/occupancy.py --linear` | 10 s |
| C | `python3 model/occupancy.py --max-moves 8 --plans random` | 6 s |
| D | `python3 model/occupancy.py --max-moves 8 --plans random --linear` | 5 s |
| E | `python3 model/occupancy.py --sizes 4096 65536 --plans random --seeds 1 2` | 3 s |
| F | `python3 model/occupancy.py --sizes 4096 65536 --plans random --seeds 3 4 5` | 4 s |
| G | `python3 model/occupancy.py --rank-survey 2000` | 1 s |

E and F split the five seeds by rank in the earlier record. Every seed now has rank 20 in both hashes, so they only repeat rows of A for seeds 1 and 2 and for seeds 3 to 5.

## Linear and S-box hashes

Load at first failure is given as min / mean / max over the five seeds, with the longest move chain seen in any run. The linear columns come from B and the S-box columns from A.

| Half (words) | Labels | Linear load | Linear chain | S-box load | S-box chain | S-box load before |
|---|---|---|---|---|---|---|
| 256 | random | 0.484 / 0.544 / 0.578 | 16 | 0.492 / 0.571 / 0.619 | 14 | 0.477 / 0.543 / 0.605 |
| 256 | consecutive | 0.477 / 0.559 / 0.750 | 1 | 0.559 / 0.577 / 0.604 | 32 | 0.547 / 0.592 / 0.629 |
| 256 | low bits | 0.281 / 0.706 / 1.000 | 1 | 0.549 / 0.598 / 0.625 | 11 | 0.471 / 0.554 / 0.602 |
| 4096 | random | 0.366 / 0.422 / 0.484 | 13 | 0.501 / 0.526 / 0.540 | 37 | 0.443 / 0.506 / 0.529 |
| 4096 | consecutive | 0.498 / 0.798 / 0.998 | 1 | 0.468 / 0.507 / 0.537 | 46 | 0.516 / 0.536 / 0.560 |
| 4096 | low bits | all placed in 5 of 5 | 1 | 0.493, all placed in 4 of 5 | 38 | 0.464 / 0.484 / 0.499, all placed in 2 of 5 |
| 65536 | random | 0.167 / 0.197 / 0.212 | 7 | 0.540 / 0.547 / 0.559 | 187 | 0.499 / 0.525 / 0.545 |
| 65536 | consecutive | 0.750 / 0.950 / 1.000 | 1 | 0.540 / 0.547 / 0.553 | 92 | 0.531 / 0.547 / 0.565 |
| 65536 | low bits | all placed in 5 of 5 | 0 | all placed in 5 of 5 | 1 | all placed in 5 of 5 |

With the S-box, random labels fill a 2 x 65536 region to 54.7 % on average and 54.0 % in the worst seed, against 19.7 % and 16.7 % for the linear hashes. The whole SRAM of about one million words therefore holds about 570,000 random labels at the first failure. The load no longer falls as the region grows, and it sits near one half at every size, which is what two-choice hashing with one entry per bucket gives for random hashes. Against the earlier seeded stage the mean at half 65536 rose from 52.5 % to 54.7 % and the worst seed from 49.9 % to 54.0 %, which matches the two rank-19 seeds having been the two lowest results before. At half 4096 and below the change is within the spread between seeds.

The structured plans lose their lucky cases. With linear hashes, consecutive and low-bits labels map onto lines of buckets without collisions and some seeds place almost every label. With the S-box they behave like random labels, and the spread between seeds at half 4096 shrinks from 0.498 to 0.998 down to 0.468 to 0.537. Note that the low-bits plan offers only 4096 labels, which is a load of exactly 0.5 at half 4096, so one seed failing just below that is the expected outcome and not a defect of the plan.

The linear hashes split a region into independent sub-tables (cosets of ker(h0) + ker(h1)), and B prints their number: 1 of 2 x 256 at half 256, 16 of 2 x 256 at half 4096 and 4096 of 2 x 16 at half 65536. The unit test `test_coset_meets_only_its_block` builds one such coset of 256 labels at half 65536 and checks that the linear hashes send it to exactly 16 buckets in each half, and that the S-box hashes send it to 256 different buckets in each half.

## Move chains

Without the block structure, chains grow with the region. The longest chain at half 65536 is 187 moves with the S-box (92 in the consecutive plan), against 7 with the linear hashes and 104 with the earlier seeded stage. The words of a chain are not consecutive, so each one needs its own address load and data burst through the host port (144 SCK cycles, 14.4 us at 10 MHz), and the worst insertion seen takes about 2.7 ms. The mean is low (0.14 moves per insertion up to the first failure), so long chains are rare and come near the failure point.

| Half (words) | Linear, limit 8 (D) | S-box, limit 8 (C) | S-box, no limit (A) |
|---|---|---|---|
| 256 | 0.484 / 0.527 / 0.570 | 0.492 / 0.566 / 0.619 | 0.492 / 0.571 / 0.619 |
| 4096 | 0.365 / 0.406 / 0.484 | 0.378 / 0.449 / 0.483 | 0.501 / 0.526 / 0.540 |
| 65536 | 0.167 / 0.197 / 0.212 | 0.383 / 0.415 / 0.447 | 0.540 / 0.547 / 0.559 |

A limit of eight moves costs little with the linear hashes, whose chains were short anyway, but with the S-box it lowers the mean load at half 65536 from 0.547 to 0.415. The host driver in the model therefore searches without a limit.

## Seeds change the collisions

For 200 random labels in a half of 256 words under hash 0 (A), seed 0x2265b puts 77 label pairs into shared buckets and seed 0xf4bea puts 79 there, with no pair in common. A seed that only XORs a constant (0x5a) into the index keeps all 77 pairs, because it moves every bucket by the same amount. A new seed therefore clears a bad collision pattern, which a constant offset cannot. The linear hashes give 90 and 86 pairs, also with none in common (B).

## Rank of the seeded stage

The seeded stage is BASE x (I + N x diag(seed)), where N is strictly triangular in a fixed order of the label bits, so the second factor is unit triangular and the stage has full rank for every seed. Among 2000 random seeds (G) all 2000 give rank 20 in both hashes, where the earlier stage gave 202, with 1372 at rank 19, 412 at 18 and 14 at 17. The model test `test_every_seed_gives_full_rank` checks 3022 seeds, all-zero and all-one among them, and fails on the earlier constants.

One seed bit has no effect on each hash (bit 8 on hash 0 and bit 13 on hash 1, the first bit of each order), because the first column of N is empty. Every seed bit changes at least one of the two hashes.

## Not covered

- No run used table bases that wrap past the top of the SRAM.
- Deletions and re-insertions were not studied. Every run only inserts.
- Five seeds per row is a small sample.
- The figures are for the model only. No RTL run measured occupancy.
