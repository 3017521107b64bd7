0,/ slack (/s/[0-9]\.[0-9]*   slack (/9.9999   slack (/
