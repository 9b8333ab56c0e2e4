# Cipher unit testbench (Verilator)

CIPHER_BUILD := build/cipher
CIPHER_RTL := rtl/rra_pkg.sv rtl/rra_aes_sbox.sv rtl/rra_aes_inverse.sv rtl/rra_aes_round.sv rtl/rra_key_schedule.sv \
	rtl/rra_aes_ctr.sv rtl/rra_aes_cbc.sv rtl/rra_ghash.sv rtl/rra_payload_fifo.sv \
	rtl/rra_cipher_ctrl.sv rtl/rra_cipher.sv rtl/rra_clock_gate.sv rtl/rra_sram_64x256.sv
CIPHER_BENCH := tests/unit/cipher/cipher_bench.sv tests/unit/cipher/fakeram7_64x256.sv \
	tests/unit/cipher/ICGx2_ASAP7_75t_R.sv
CIPHER_GENERATED := cipher_random cipher_sustained_128 cipher_sustained_256

$(CIPHER_BUILD)/obj/Vcipher_bench: $(CIPHER_RTL) $(CIPHER_BENCH)
	@mkdir -p $(CIPHER_BUILD)/obj
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		-Mdir $(CIPHER_BUILD)/obj -o Vcipher_bench --top-module cipher_bench \
		$(CIPHER_RTL) $(CIPHER_BENCH)

# The generator checks its record layout against frame_t, so it reruns when
# the package changes.
$(CIPHER_BUILD)/cases/cipher_random.stim.hex: tests/unit/cipher/make_vectors.py rtl/rra_pkg.sv
	mkdir -p $(CIPHER_BUILD)/cases
	python3 tests/unit/cipher/make_vectors.py $(CIPHER_BUILD)/cases

unit-cipher: $(CIPHER_BUILD)/obj/Vcipher_bench $(CIPHER_BUILD)/cases/cipher_random.stim.hex
	cmp tests/cases/cipher_known.stim.hex $(CIPHER_BUILD)/cases/cipher_known.stim.hex
	cmp tests/cases/cipher_known.expect.hex $(CIPHER_BUILD)/cases/cipher_known.expect.hex
	$(CIPHER_BUILD)/obj/Vcipher_bench +case=tests/cases/cipher_known | tee $(CIPHER_BUILD)/cipher_known.log
	grep -q '^PASS' $(CIPHER_BUILD)/cipher_known.log
	for name in $(CIPHER_GENERATED); do \
		$(CIPHER_BUILD)/obj/Vcipher_bench +case=$(CIPHER_BUILD)/cases/$$name | tee $(CIPHER_BUILD)/$$name.log; \
		grep -q '^PASS' $(CIPHER_BUILD)/$$name.log || exit 1; \
	done
	grep -h '^FIGURE' $(CIPHER_BUILD)/*.log

# Rewrite the kept known-answer case
cipher-known:
	python3 tests/unit/cipher/make_vectors.py tests/cases --known

.PHONY: unit-cipher cipher-known
