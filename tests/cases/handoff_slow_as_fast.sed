s/^library (tlt_bank_SS) {$/library (tlt_bank_FF) {/
