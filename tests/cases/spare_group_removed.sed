# ------------------------------------------------------------------
# spare_group_removed.sed    deletes the spare group of tile 2,1
# ------------------------------------------------------------------

/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_2_1_[^ ]* /d
}
/^NETS /,/^END NETS/s/ ( spare_2_1_[^ ]* [^ ]* )//g
