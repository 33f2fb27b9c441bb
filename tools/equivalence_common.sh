# Common equivalence settings, sourced
platform=${PLATFORM_DIR:?}/lib/NLDM
libs=""
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls "$platform"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -n 1)"
    done
    libs="$libs $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs $platform/fakeram7_64x256.lib"

yaml_list() {
    printf "["
    separator=""
    for word in "$@"; do printf "%s'%s'" "$separator" "$word"; separator=", "; done
    echo "]"
}
