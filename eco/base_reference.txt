# release 1.2 final layout: MD5 checksum of final.def, built from 9f285db with THREADS=8
# written by hand from md5sum of that build's final.def, run R17
def_md5 29717d35314f1b5ecefe0cbdee4652f9
