# Bad placement for the floorplan check

# Turn slot 0, bank 0, word 0 to R0, which faces its pins away from the channel
/g_slot\\\[0\\\]\.g_bank\\\[0\\\]\.g_word\\\[0\\\]\.u_sram\.u_macro fakeram_256x64/s/) FN ;/) N ;/

# Move px_valid onto M8, a power layer
/^    - px_valid /,/;/s/LAYER M[0-9]/LAYER M8/
