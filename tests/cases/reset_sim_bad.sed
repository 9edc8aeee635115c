# The STATUS register loses its reset, so bist_done is unknown after reset.
/^ *status <= '0;$/d
