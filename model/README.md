# Reference model and test vectors

## Vector formats

Every file in `tests/cases/` is hexadecimal, one record per line. The first line is a comment that starts with `//` and names the generator, so it must be skipped (`$readmemh` skips it by itself). There are no other comments.

| File | Record | Fields |
| --- | --- | --- |
| `<case>.table` | `EEEE...E` (30 digits) | line `4*band + term` holds the 120-bit table entry in the layout of the interface note, section Table entry |
| `<case>.stim` | `V DDDDDDDD H B SSSSSS` | `s_axis_tvalid`, `s_axis_tdata`, `hop_valid`, `hop_band`, `hop_start` driven during cycle n |
| `<case>_t<TERMS>.exp` | `R V DDDDDDDD` | `hop_ready`, `m_axis_tvalid`, `m_axis_tdata` expected during cycle n |
| `<case>.rstim` | `CCCCCCCC V DDDDDDDD H B SSSSSS` | as `.stim`, held for `CCCCCCCC` consecutive cycles |
| `<case>_t<TERMS>.rexp` | `CCCCCCCC R V DDDDDDDD` | as `.exp`, expected for `CCCCCCCC` consecutive cycles |

Record n counts cycles from 0, after the header line. Cycle 0 is the clock that follows the first rising edge at which `s_axis_tready` is seen high after the table load, with no sample transferred since the sample reset, so the first transferred sample has index 0. The stimulus of cycle n is driven right after edge n and sampled at edge n+1. `hop_valid` is driven as written whatever `hop_ready` is, and the expected file already accounts for descriptors that are not transferred. The outputs of cycle n are sampled just before edge n+1, so a sample driven in cycle n appears in cycle n+7 (six clocks after the transfer edge). A stimulus file and its expected files have the same number of cycles, and the last eight stimulus cycles carry no sample, so every output is seen.

Each case has one expected file for every TERMS value from 2 to 4. The block uses only terms below TERMS, so table lines of higher terms need not be written into it.

The cases `decay2us` and `decay10us` are long and use the run-length files (`.rstim`, `.rexp`) in place of `.stim` and `.exp`. The count is never zero. All other cases use the plain files.

## Cases

| Case | Content |
| --- | --- |
| `workload` | unbroken full-scale random stream, realistic settling terms in all four bands, hops offered 40 to 300 samples ahead, some in consecutive clocks |
| `hops` | lead of 32 and 31, spacing of 32 and 31, descriptors in consecutive clocks while one or none is held, modular wrap of lead and spacing, a descriptor at the edge where its predecessor starts |
| `bubbles` | input valid about 60% of clocks, with hops, so terms advance through the gaps |
| `saturation` | full-scale inputs with corrections near +2 and -2, step factors near -1-1j, and rounding ties of both signs |
| `decay2us`, `decay10us` | one term starting at -0.25 with time constants of 2 us and 10 us at 1 GS/s, run until it is below 8 LSB of the 18-bit term, with a constant input of 0.5 |

## Model

`hsc_model.py` follows the equations of the specification, section Arithmetic, and the hop rules of the interface note, clock by clock, as they are seen at the sample and descriptor ports. `Block.clock()` takes the inputs of one cycle and returns the outputs after the next edge, together with the terms, the correction and the status fields. `simulate()` runs a whole stimulus. The model starts right after a sample reset and does not model resets, the ring or the pass-through.

Run the unit tests and regenerate the vectors from the repository root:

    python3 -m pytest model
    python3 model/gen_cases.py

The generator is deterministic, so a rerun gives identical files, and one of the unit tests checks that the committed files are current. It prints the hops and the rounding ties and saturations that each case reaches. Give case names to write only those, and `--output DIR` to write elsewhere.

The `hops` case ends with a descriptor 2^23 - 1 samples ahead, which is accepted and stays held, so the descriptor after it is rejected by the spacing rule. No case runs long enough for the sample index to wrap past 2^24.
